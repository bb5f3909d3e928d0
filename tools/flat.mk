# flat timing across the hierarchy, one laypnr session a mode and corner

FLAT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLAT_BUILD ?= $(FLAT_ROOT)/build/flat
FLAT_REPORTS ?= $(FLAT_BUILD)/reports
FLAT_TOOL ?= $(shell command -v laypnr)
FLAT_THREADS ?= 3
FLAT_INPUTS ?= signoff
FLOW_HOME ?= /opt/orfs/flow

FLAT_MODES = func shift
FLAT_CORNERS = SS FF
FLAT_TOP = response_checker
FLAT_LANE_INSTANCES ?= u_lane_0 u_lane_1 u_lane_2 u_lane_3
FLAT_ENGINE_INSTANCES ?= u_script_engine
FLAT_CLOCK_TREE_BUILT ?= 1
FLAT_TIMEOUT ?= 1800

# laypnr's warnings on a parasitic network whose loads have no resistive path
# from the driver
FLAT_PARASITIC_FAULTS = not joined to their drivers

# The flat variants of the top's constraints may differ from them only in the
# memory derates, the reference of the port delays, and the lanes' write-data
# path, which ends at the lane pins in the top and runs through them here.
FLAT_SDC_func ?= $(FLAT_ROOT)/constraints/response_checker_func_flat.sdc
FLAT_SDC_shift ?= $(FLAT_ROOT)/constraints/response_checker_shift_flat.sdc
FLAT_TOP_SDC_func ?= $(FLAT_ROOT)/constraints/response_checker_func.sdc
FLAT_TOP_SDC_shift ?= $(FLAT_ROOT)/constraints/response_checker_shift.sdc
flat_top_sdc_common = sed -e '/^source \/opt\/signoff\/sdc.tcl$$/d' \
  -e 's/\[at_mean_arrival \([a-z_]*\)\]/[reference \1]/' $(1)
flat_sdc_common = sed -e "/^\# the partitions' memories/,/^$$/d" \
  -e "/^\# port budgets against the top's own registers$$/d" \
  -e '/^source .*top_register_reference.tcl\]$$/d' \
  -e 's/\[top_register_reference \([a-z_]*\)\]/[reference \1]/' \
  -e 's/-through \$$lane_wdata$$/-to $$lane_wdata/' $(1)

# libraries: every Vt that the levels use, and the memories of both partitions
FLAT_LIBERTY_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
FLAT_VTS = R L SL
FLAT_MEMORIES = fakeram_256x128 fakeram_256x64 fakeram7_64x256
flat_liberty = $(foreach vt,$(FLAT_VTS),\
  $(FLAT_LIBERTY_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(FLAT_LIBERTY_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(FLAT_LIBERTY_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(FLAT_LIBERTY_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(FLAT_LIBERTY_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib) \
  $(foreach memory,$(FLAT_MEMORIES),$(FLAT_LIBERTY_DIR)/$(memory).lib)

# Netlists and parasitics of each level, by default the sign-off outputs.
# FLAT_INPUTS=layout takes the routed results of the layout flow instead, and
# FLAT_INPUTS=placed the partitions' routed results with the top's netlist and
# estimated parasitics from its placed database (flat-stand-in).
FLAT_SIGNOFF ?= $(FLAT_ROOT)/build/signoff
FLAT_STAND_IN ?= $(FLAT_BUILD)/stand_in
FLAT_TOP_DATABASE ?= $(FLAT_ROOT)/build/response_checker/pnr/results/asap7/response_checker/base/3_6_place_repair_timing.odb
flat_routed = $(FLAT_ROOT)/build/$(1)/pnr/results/asap7/$(1)/base/6_final
ifneq ($(filter layout placed,$(FLAT_INPUTS)),)
FLAT_LANE_NETLIST ?= $(call flat_routed,check_lane).v
FLAT_ENGINE_NETLIST ?= $(call flat_routed,script_engine).v
flat_lane_spef = $(or $(FLAT_LANE_SPEF_$(1)),$(call flat_routed,check_lane).spef)
flat_engine_spef = $(or $(FLAT_ENGINE_SPEF_$(1)),$(call flat_routed,script_engine).spef)
else
FLAT_LANE_NETLIST ?= $(FLAT_SIGNOFF)/check_lane/layout/final.v
FLAT_ENGINE_NETLIST ?= $(FLAT_SIGNOFF)/script_engine/layout/final.v
flat_lane_spef = $(or $(FLAT_LANE_SPEF_$(1)),$(FLAT_SIGNOFF)/check_lane/parasitics/$(1).spef)
flat_engine_spef = $(or $(FLAT_ENGINE_SPEF_$(1)),$(FLAT_SIGNOFF)/script_engine/parasitics/$(1).spef)
endif
ifeq ($(FLAT_INPUTS),placed)
FLAT_TOP_NETLIST ?= $(FLAT_STAND_IN)/final.v
flat_top_spef = $(or $(FLAT_TOP_SPEF_$(1)),$(FLAT_STAND_IN)/estimate.spef)
else ifeq ($(FLAT_INPUTS),layout)
FLAT_TOP_NETLIST ?= $(call flat_routed,response_checker).v
flat_top_spef = $(or $(FLAT_TOP_SPEF_$(1)),$(call flat_routed,response_checker).spef)
else
FLAT_TOP_NETLIST ?= $(FLAT_SIGNOFF)/response_checker/layout/final.v
flat_top_spef = $(or $(FLAT_TOP_SPEF_$(1)),$(FLAT_SIGNOFF)/response_checker/parasitics/$(1).spef)
endif

flat_block_spefs = $(foreach instance,$(FLAT_LANE_INSTANCES),$(instance) $(call flat_lane_spef,$(1))) \
  $(foreach instance,$(FLAT_ENGINE_INSTANCES),$(instance) $(call flat_engine_spef,$(1)))

# one session: mode, corner, report folder
flat_session = FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_REPORTS=$(3) \
  FLAT_LIBERTY="$(strip $(call flat_liberty,$(2)))" \
  FLAT_NETLISTS="$(FLAT_LANE_NETLIST) $(FLAT_ENGINE_NETLIST) $(FLAT_TOP_NETLIST)" \
  FLAT_TOP=$(FLAT_TOP) \
  FLAT_BLOCK_SPEFS="$(strip $(call flat_block_spefs,$(2)))" \
  FLAT_TOP_SPEF=$(call flat_top_spef,$(2)) \
  FLAT_SDC="$(FLAT_SDC_$(1))" \
  FLAT_CLOCK_TREE_BUILT=$(FLAT_CLOCK_TREE_BUILT) \
  FLAT_PARASITIC_FAULTS="$(FLAT_PARASITIC_FAULTS)" \
  /usr/bin/time -f "elapsed_s %e\npeak_memory_kb %M" -o $(3)/resources.txt \
  timeout $(FLAT_TIMEOUT) $(FLAT_TOOL) -exit -no_init -threads $(FLAT_THREADS) $(FLAT_ROOT)/scripts/flat_timing.tcl > $(3)/session.log 2>&1

FLAT_RUNS = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),flat-timing-$(mode)-$(corner)))

.PHONY: flat-timing flat-timing-check flat-stand-in $(FLAT_RUNS)

# every session runs, and the target fails after the last if any failed
flat-timing:
	@failed=0; \
	for run in $(FLAT_RUNS); do \
	  $(MAKE) --no-print-directory $$run || failed=1; \
	done; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    summary=$(FLAT_REPORTS)/$${mode}_$${corner}/summary.txt; \
	    if test -s $$summary; then \
	      awk -v run="$$mode $$corner" '{ value[$$1] = $$2 } END { \
	        printf "%-12s %10s %14s %6s %10s %14s %6s\n", run, value["setup_worst_slack_ps"], \
	          value["setup_total_negative_slack_ps"], value["setup_violating_endpoints"], \
	          value["hold_worst_slack_ps"], value["hold_total_negative_slack_ps"], value["hold_violating_endpoints"] }' $$summary; \
	    else \
	      printf "%-12s no summary\n" "$$mode $$corner"; \
	    fi; \
	  done; \
	done > $(FLAT_REPORTS)/slack.txt; \
	{ echo "run          setup (ps)      TNS (ps)  ends  hold (ps)      TNS (ps)  ends"; cat $(FLAT_REPORTS)/slack.txt; \
	  cat $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_REPORTS)/$(mode)_$(corner)/verdict.txt)); } \
	  > $(FLAT_REPORTS)/summary.txt; \
	rm $(FLAT_REPORTS)/slack.txt; \
	cat $(FLAT_REPORTS)/summary.txt; \
	exit $$failed

# $(1) mode, $(2) corner
define flat_run

flat-timing-$(1)-$(2): FLAT_RUN_REPORTS = $(FLAT_REPORTS)/$(1)_$(2)
flat-timing-$(1)-$(2):
	@rm -rf $$(FLAT_RUN_REPORTS)
	@mkdir -p $$(FLAT_RUN_REPORTS)
	@for sdc in $(FLAT_TOP_SDC_$(1)) $(FLAT_SDC_$(1)); do \
	  test -s $$$$sdc || { echo "flat timing $(1) $(2): FAIL (missing input $$$$sdc)" | tee $$(FLAT_RUN_REPORTS)/verdict.txt; exit 1; }; \
	done
	@diff <($$(call flat_top_sdc_common,$(FLAT_TOP_SDC_$(1)))) <($$(call flat_sdc_common,$(FLAT_SDC_$(1)))) \
	  > $$(FLAT_RUN_REPORTS)/sdc_variant.diff || \
	  { echo "flat timing $(1) $(2): FAIL (the flat constraints differ from the top's beyond the memory derates and the port reference, see $$(FLAT_RUN_REPORTS)/sdc_variant.diff)" \
	    | tee $$(FLAT_RUN_REPORTS)/verdict.txt; exit 1; }
	@status=0; \
	$$(call flat_session,$(1),$(2),$$(FLAT_RUN_REPORTS)) || status=$$$$?; \
	if ! test -s $$(FLAT_RUN_REPORTS)/verdict.txt; then \
	  echo "flat timing $(1) $(2): FAIL (the session ended without a verdict, exit $$$$status, see $$(FLAT_RUN_REPORTS)/session.log)" \
	    | tee $$(FLAT_RUN_REPORTS)/verdict.txt; \
	  exit 1; \
	fi; \
	if test $$$$status -ne 0 && grep -q ": PASS$$$$" $$(FLAT_RUN_REPORTS)/verdict.txt; then \
	  echo "flat timing $(1) $(2): FAIL (the session passed but ended with exit $$$$status)" | tee $$(FLAT_RUN_REPORTS)/verdict.txt; \
	  exit 1; \
	fi; \
	cat $$(FLAT_RUN_REPORTS)/verdict.txt; \
	grep -q ": PASS$$$$" $$(FLAT_RUN_REPORTS)/verdict.txt

endef

$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_run,$(mode),$(corner)))))

# Each case names the variables that make its input bad and the words that its
# FAIL line must hold. A case passes only when the script fails for that reason.
FLAT_CASES = $(sort $(wildcard $(FLAT_ROOT)/tests/cases/flat/*.case))
flat-timing-check:
	@test -n "$(FLAT_CASES)" || { echo "flat timing check: FAIL (no cases in tests/cases/flat)"; exit 1; }
	@failed=0; \
	for case in $(FLAT_CASES); do \
	  name=$$(basename $$case .case); \
	  settings=$$(grep -v '^#' $$case | grep -v '^expect ' | tr '\n' ' '); \
	  expect=$$(sed -n 's/^expect //p' $$case); \
	  test -n "$$expect" || { echo "$$name: FAIL (the case has no expect line)"; failed=1; continue; }; \
	  reports=$(FLAT_BUILD)/cases/$$name; \
	  mkdir -p $$reports; \
	  if eval $(MAKE) --no-print-directory flat-timing-func-SS FLAT_REPORTS=$$reports $$settings > $$reports.log 2>&1; then \
	    echo "$$name: FAIL (the bad input passed)"; failed=1; \
	  elif grep -q -- "$$expect" $$reports/func_SS/verdict.txt; then \
	    echo "$$name: PASS, $$(cat $$reports/func_SS/verdict.txt)"; \
	  else \
	    echo "$$name: FAIL (failed for another reason: $$(cat $$reports/func_SS/verdict.txt 2> /dev/null))"; failed=1; \
	  fi; \
	done; \
	exit $$failed

# until the top is routed and signed off, its netlist and estimated wires
flat-stand-in:
	@test -s $(FLAT_TOP_DATABASE) || { echo "no top database at $(FLAT_TOP_DATABASE)"; exit 1; }
	mkdir -p $(FLAT_STAND_IN)
	rm -f $(FLAT_STAND_IN)/final.v $(FLAT_STAND_IN)/estimate.spef
	FLOW_HOME=$(FLOW_HOME) FLAT_LIBERTY="$(strip $(call flat_liberty,SS))" \
	  FLAT_TOP_DATABASE=$(FLAT_TOP_DATABASE) FLAT_STAND_IN=$(FLAT_STAND_IN) \
	  $(FLAT_TOOL) -exit -no_init -threads $(FLAT_THREADS) $(FLAT_ROOT)/scripts/flat_top_estimate.tcl \
	  > $(FLAT_STAND_IN)/estimate.log 2>&1
	test -s $(FLAT_STAND_IN)/final.v
	test -s $(FLAT_STAND_IN)/estimate.spef
