TARGETS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
include $(TARGETS_ROOT)/flow/response_checker/views.mk

TARGETS_DIR ?= $(TARGETS_ROOT)/build/targets
TARGETS_TOOL ?= $(shell command -v laypnr)
TARGETS_THREADS ?= 2
FLOW_HOME ?= /opt/orfs/flow
TARGETS_PLATFORM = $(FLOW_HOME)/platforms/asap7
TARGETS_CASES = $(TARGETS_ROOT)/tests/cases/targets

TARGETS_PARTITIONS = check_lane script_engine
TARGETS_LEVELS = $(TARGETS_PARTITIONS) response_checker

# views of each level, at the slow corner
TARGETS_CELL_LEFS = $(addprefix $(TARGETS_PLATFORM)/lef/,asap7_tech_1x_201209.lef \
  asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef)
TARGETS_SLOW_LIBS = $(wildcard $(foreach group,AO INVBUF OA SEQ SIMPLE,$(foreach vt,R L SL, \
  $(TARGETS_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_2*)))

TARGETS_MEMORIES_check_lane = fakeram_256x128
TARGETS_MEMORIES_script_engine = fakeram7_64x256 fakeram_256x64
TARGETS_LEFS_check_lane = $(TARGETS_CELL_LEFS) $(TARGETS_MEMORIES_check_lane:%=$(TARGETS_PLATFORM)/lef/%.lef)
TARGETS_LEFS_script_engine = $(TARGETS_CELL_LEFS) $(TARGETS_MEMORIES_script_engine:%=$(TARGETS_PLATFORM)/lef/%.lef)
TARGETS_LEFS_response_checker = $(TARGETS_CELL_LEFS) $(PARTITION_LEFS)
TARGETS_LIBS_check_lane = $(TARGETS_SLOW_LIBS) $(TARGETS_MEMORIES_check_lane:%=$(TARGETS_PLATFORM)/lib/NLDM/%.lib)
TARGETS_LIBS_script_engine = $(TARGETS_SLOW_LIBS) $(TARGETS_MEMORIES_script_engine:%=$(TARGETS_PLATFORM)/lib/NLDM/%.lib)
TARGETS_LIBS_response_checker = $(TARGETS_SLOW_LIBS) $(PARTITION_SLOW_LIBS)

# inputs of each level, which PLACED_DEF_LEVEL, FINAL_DEF_LEVEL, SPEF_LEVEL
# and SDC_LEVEL on the command line replace
TARGETS_PLACED_STAGE_check_lane = 3_place
TARGETS_PLACED_STAGE_script_engine = 3_place
TARGETS_PLACED_STAGE_response_checker = 3_place
targets_placed_def = $(or $(PLACED_DEF_$(1)),$(TARGETS_ROOT)/build/$(1)/pnr/results/asap7/$(1)/base/$(TARGETS_PLACED_STAGE_$(1)).def)
targets_final_def = $(or $(FINAL_DEF_$(1)),$(TARGETS_ROOT)/build/signoff/$(1)/layout/final.def)
targets_spef = $(or $(SPEF_$(1)),$(TARGETS_ROOT)/build/signoff/$(1)/parasitics/SS.spef)
targets_sdc = $(or $(SDC_$(1)),$(TARGETS_ROOT)/constraints/$(1)_func.sdc)
targets_start = $(shell sed -n 's/^export STARTING_UTILIZATION *= *//p' $(TARGETS_ROOT)/flow/$(1)/config.mk)

# One run of a check: its verdict is shown and its log kept, and a run that
# ends without a verdict fails.
targets_run = test -n "$(TARGETS_TOOL)" || { echo "FAIL $(1): laypnr is not on PATH"; exit 1; }; \
  mkdir -p $(dir $(TARGETS_DIR)/$(2)); \
  status=0; \
  cd $(TARGETS_ROOT) && env $(3) $(TARGETS_TOOL) -exit -no_init -threads $(TARGETS_THREADS) \
    scripts/targets/$(1).tcl > $(TARGETS_DIR)/$(2).log 2>&1 || status=$$?

targets_check = $(call targets_run,$(1),$(2),$(3)); \
  grep -E '^(PASS|FAIL) ' $(TARGETS_DIR)/$(2).log || echo "FAIL $(1): no verdict in $(TARGETS_DIR)/$(2).log"; \
  test $$status -eq 0 && grep -q '^PASS ' $(TARGETS_DIR)/$(2).log

# a bad input must end in the check's own failure, with the reason given
targets_refuse = $(call targets_run,$(1),bad/$(2),$(4)); \
  if [ $$status -ne 0 ] && grep -E '^FAIL .*$(3)' $(TARGETS_DIR)/bad/$(2).log; then \
    echo "failed as expected on $(2) (exit $$status)"; \
  else \
    echo "$(1) did not refuse $(2), see $(TARGETS_DIR)/bad/$(2).log"; exit 1; \
  fi

.PHONY: targets targets-utilization targets-channels targets-pin-sides targets-slvt targets-clock-tree
.PHONY: targets-bad targets-bad-utilization targets-bad-channels targets-bad-pin-sides targets-bad-slvt targets-bad-clock-tree

# Every check runs, and the target fails at the end if any did. The bench's
# latencies are goals of the sign-off run, so they have no check here.
TARGETS_MAKEFILE := $(firstword $(MAKEFILE_LIST))

targets:
	@$(MAKE) --no-print-directory -k -f $(TARGETS_MAKEFILE) targets-utilization targets-channels targets-pin-sides \
	  targets-slvt targets-clock-tree

define targets_level

.PHONY: targets-utilization-$(1)-placed targets-utilization-$(1)-final targets-slvt-$(1) targets-clock-tree-$(1)

# the placed DEF is written from the placed database unless one is given
.PHONY: targets-placed-def-$(1)
targets-placed-def-$(1):
	$$(if $$(PLACED_DEF_$(1)),,$$(MAKE) --no-print-directory -f $$(TARGETS_ROOT)/tools/$$(if $$(filter $(1),$$(TARGETS_PARTITIONS)),pnr.mk,pnr_top.mk) \
	  def-$(1) TOP_STAGE=$$(TARGETS_PLACED_STAGE_$(1)))

targets-utilization-$(1)-placed: targets-placed-def-$(1)

targets-utilization-$(1)-placed targets-utilization-$(1)-final: targets-utilization-$(1)-%:
	@$$(call targets_check,utilization,utilization-$(1)-$$*,LEF_FILES="$$(TARGETS_LEFS_$(1))" \
	  DEF_FILE=$$(call targets_$$*_def,$(1)) STAGE=$$* \
	  $$(if $$(filter $(1),$$(TARGETS_PARTITIONS)),STARTING_UTILIZATION="$$(call targets_start,$(1))"))

targets-slvt-$(1):
	@$$(call targets_check,slvt_share,slvt-$(1),LEF_FILES="$$(TARGETS_LEFS_$(1))" \
	  DEF_FILE=$$(call targets_final_def,$(1)) STAGE=final)

targets-clock-tree-$(1):
	@$$(call targets_check,clock_tree,clock-tree-$(1),LEF_FILES="$$(TARGETS_LEFS_$(1))" LIB_FILES="$$(TARGETS_LIBS_$(1))" \
	  DEF_FILE=$$(call targets_final_def,$(1)) SDC_FILE=$$(call targets_sdc,$(1)) SPEF_FILE=$$(call targets_spef,$(1)))

endef

$(foreach level,$(TARGETS_LEVELS),$(eval $(call targets_level,$(level))))

targets-utilization: $(foreach level,$(TARGETS_LEVELS),targets-utilization-$(level)-placed targets-utilization-$(level)-final)

targets-slvt: $(addprefix targets-slvt-,$(TARGETS_LEVELS))

targets-clock-tree: $(addprefix targets-clock-tree-,$(TARGETS_LEVELS))

targets-channels:
	@$(call targets_check,channels,channels-response_checker,LEF_FILES="$(TARGETS_LEFS_response_checker)" \
	  DEF_FILE=$(call targets_final_def,response_checker))

targets-pin-sides:
	@$(call targets_check,pin_sides,pin-sides-response_checker,LEF_FILES="$(TARGETS_LEFS_response_checker)" \
	  DEF_FILE=$(call targets_final_def,response_checker))

# each check on its bad input
targets-bad:
	@$(MAKE) --no-print-directory -k -f $(TARGETS_MAKEFILE) targets-bad-utilization targets-bad-channels \
	  targets-bad-pin-sides targets-bad-slvt targets-bad-clock-tree

targets-bad-utilization:
	@$(call targets_refuse,utilization,utilization-partition,start $(call targets_start,check_lane)%,LEF_FILES="$(TARGETS_CELL_LEFS)" \
	  DEF_FILE=$(TARGETS_CASES)/utilization_sparse.def STAGE=placed STARTING_UTILIZATION=$(call targets_start,check_lane))
	@$(call targets_refuse,utilization,utilization-top,is not an L,LEF_FILES="$(TARGETS_CELL_LEFS)" \
	  DEF_FILE=$(TARGETS_CASES)/utilization_sparse.def STAGE=placed)

targets-bad-channels:
	@$(call targets_refuse,channels,channels,over the limit,LEF_FILES="$(TARGETS_CELL_LEFS) $(TARGETS_PLATFORM)/lef/fakeram_256x64.lef" \
	  DEF_FILE=$(TARGETS_CASES)/channel_wide.def)

targets-bad-pin-sides:
	@$(call targets_refuse,pin_sides,pin-sides,misplaced,LEF_FILES="$(TARGETS_CELL_LEFS)" \
	  DEF_FILE=$(TARGETS_CASES)/pins_wrong_side.def)

targets-bad-slvt:
	@$(call targets_refuse,slvt_share,slvt,are SLVT,LEF_FILES="$(TARGETS_CELL_LEFS)" \
	  DEF_FILE=$(TARGETS_CASES)/slvt_heavy.def STAGE=final)

targets-bad-clock-tree:
	@$(call targets_refuse,clock_tree,clock-tree,no clock tree,LEF_FILES="$(TARGETS_CELL_LEFS)" LIB_FILES="$(TARGETS_SLOW_LIBS)" \
	  DEF_FILE=$(TARGETS_CASES)/clock_no_tree.def SDC_FILE=$(TARGETS_CASES)/clock_no_tree.sdc)
