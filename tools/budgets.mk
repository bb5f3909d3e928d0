# Each partition's port budgets by mode for the hand-off: the constraints'
# clocks and port delays, loads and drivers resolved to numbers by laypnr on
# the routed netlist (scripts/port_budgets.tcl), as
# make port-budgets BUDGETS_DIR=... [BUDGETS_NETLIST_check_lane=...].

BUDGETS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
BUDGETS_TOOL ?= $(shell command -v laypnr)
BUDGETS_DIR ?= $(BUDGETS_ROOT)/build/budgets
BUDGETS_LEVELS = check_lane script_engine
BUDGETS_MODES = func shift
BUDGETS_NETLIST_check_lane ?= $(BUDGETS_ROOT)/build/check_lane/pnr/results/asap7/check_lane/base/6_final.v
BUDGETS_NETLIST_script_engine ?= $(BUDGETS_ROOT)/build/script_engine/pnr/results/asap7/script_engine/base/6_final.v

# $(1) level, $(2) mode
define budgets_run
	PORT_BUDGET_NETLIST=$(BUDGETS_NETLIST_$(1)) PORT_BUDGET_TOP=$(1) \
	  PORT_BUDGET_LIBERTY="$(strip $(call flat_liberty,SS))" \
	  PORT_BUDGET_SDC=$(BUDGETS_ROOT)/constraints/$(1)_$(2).sdc \
	  PORT_BUDGET_FILE=$(BUDGETS_DIR)/$(1)_$(2)_budgets.sdc \
	  $(BUDGETS_TOOL) -exit -no_init -threads 1 $(BUDGETS_ROOT)/scripts/port_budgets.tcl \
	  > $(BUDGETS_DIR)/$(1)_$(2)_budgets.log 2>&1 || { tail -3 $(BUDGETS_DIR)/$(1)_$(2)_budgets.log; exit 1; }
	test -s $(BUDGETS_DIR)/$(1)_$(2)_budgets.sdc

endef

.PHONY: port-budgets
port-budgets:
	rm -rf $(BUDGETS_DIR)
	mkdir -p $(BUDGETS_DIR)
	$(foreach level,$(BUDGETS_LEVELS),$(foreach mode,$(BUDGETS_MODES),$(call budgets_run,$(level),$(mode))))
	grep -h "^port budgets" $(BUDGETS_DIR)/*_budgets.log
