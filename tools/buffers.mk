# buffers and inverters that the layout added, by kind, at every level, from
# each level's routed database

BUFFERS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
BUFFERS_DIR ?= $(BUFFERS_ROOT)/build/buffers
BUFFERS_TOOL ?= $(shell command -v laypnr)
BUFFERS_LEVELS = check_lane script_engine response_checker
buffers_database = $(or $(BUFFERS_DATABASE_$(1)),$(BUFFERS_ROOT)/build/$(1)/pnr/results/asap7/$(1)/base/6_final.odb)

.PHONY: buffer-table

buffer-table:
	@test -n "$(BUFFERS_TOOL)" || { echo "buffer table: laypnr is not on PATH"; exit 1; }
	@mkdir -p $(BUFFERS_DIR)
	@for level in $(BUFFERS_LEVELS); do \
	  database=$$(case $$level in \
	    check_lane) echo $(call buffers_database,check_lane);; \
	    script_engine) echo $(call buffers_database,script_engine);; \
	    response_checker) echo $(call buffers_database,response_checker);; esac); \
	  test -s $$database || { echo "buffer table: no database at $$database"; exit 1; }; \
	  BUFFER_DATABASE=$$database $(BUFFERS_TOOL) -exit -no_init -threads 2 $(BUFFERS_ROOT)/scripts/buffer_table.tcl \
	    > $(BUFFERS_DIR)/$$level.log 2>&1 || { grep "^buffers" $(BUFFERS_DIR)/$$level.log; exit 1; }; \
	  grep "^buffers" $(BUFFERS_DIR)/$$level.log > $(BUFFERS_DIR)/$$level.txt; \
	  grep -q ": total " $(BUFFERS_DIR)/$$level.txt || { echo "buffer table: no total for $$level"; exit 1; }; \
	done
	@awk '{ sub(":", "", $$2); value[$$2 " " $$3] = $$4; levels[$$2] = 1 } \
	  END { printf "%-16s %12s %14s %14s\n", "kind", "check_lane", "script_engine", "response_checker"; \
	    n = split("hold_scan_link hold_functional timing_repair clock_tree port scan total spare", kinds, " "); \
	    for (i = 1; i <= n; i++) printf "%-16s %12s %14s %14s\n", kinds[i], value["check_lane " kinds[i]], \
	      value["script_engine " kinds[i]], value["response_checker " kinds[i]] }' \
	  $(addprefix $(BUFFERS_DIR)/,$(addsuffix .txt,$(BUFFERS_LEVELS))) | tee $(BUFFERS_DIR)/table.txt
