# Layout of the hardened levels by laypnr on gatesyn's netlists, one set of
# targets a level, as make -f tools/pnr.mk place-check_lane. NETLIST_LEVEL and
# SDC_LEVEL on the command line point a level at other inputs.

PNR_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
PNR_BUILD ?= $(PNR_ROOT)/build
PNR_LEVELS += check_lane script_engine
PNR_THREADS ?= 4
PNR_TOOL ?= $(shell command -v laypnr)
FLOW_HOME ?= /opt/orfs/flow

# Hold margin of the repair on the routed layout: the routed engine's last
# flow report gave a scan input port +1.0 ps at FF and +1.6 ps at SS, and
# sign-off -1.9 and -5.5 ps on the same path. At 15 ps the lane took 725
# buffers and kept +0.7 ps of setup, so 10, for functional paths. The shift
# round repairs the scan links alone, to SCAN_HOLD_SLACK_MARGIN.
PNR_ROUTED_HOLD_MARGIN = 10
PNR_ROUTED_HOLD_MODES = func shift

# the platform's list, which the design's configuration cannot extend, plus
# DFFHQx4, which has no scan twin, and the cells that scan must not meet
PNR_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* SDFL* DFFASR* ICG*

pnr_netlist = $(or $(NETLIST_$(1)),$(PNR_BUILD)/$(1)/synth/$(1).v)
pnr_sdc = $(or $(SDC_$(1)),$(PNR_ROOT)/constraints/$(1)_func.sdc)
pnr_work = $(PNR_BUILD)/$(1)/pnr
pnr_results = $(call pnr_work,$(1))/results/asap7/$(1)/base
pnr_logs = $(call pnr_work,$(1))/logs/asap7/$(1)/base

pnr_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PNR_ROOT)/flow/$(1)/config.mk \
  WORK_HOME=$(call pnr_work,$(1)) \
  OPENROAD_EXE=$(PNR_TOOL) \
  SYNTH_NETLIST_FILES=$(call pnr_netlist,$(1)) \
  SDC_FILE=$(call pnr_sdc,$(1)) \
  NUM_CORES=$(PNR_THREADS) \
  DONT_USE_CELLS="$(PNR_DONT_USE)" \
  POST_DETAIL_ROUTE_TCL=$(PNR_ROOT)/tools/post_route_repair.tcl \
  ROUTED_HOLD_MARGIN=$(PNR_ROUTED_HOLD_MARGIN) ROUTED_HOLD_MODES="$(PNR_ROUTED_HOLD_MODES)" \
  -o $(call pnr_results,$(1))/1_2_yosys.v \
  -o $(call pnr_results,$(1))/1_2_yosys.sdc

# From a clean start the flow's later targets find no rule for an earlier
# stage's constraints, which that stage writes on the side, so each stage
# before runs in a make of its own; a stage that is up to date is left alone.
pnr_first_stages = $(call pnr_results,$(1))/2_1_floorplan.odb floorplan place
pnr_chain_cts = $(call pnr_first_stages,$(1)) cts
pnr_chain_route = $(call pnr_first_stages,$(1)) cts grt route
pnr_chain_finish = $(call pnr_first_stages,$(1)) cts grt route finish

pnr_script = $(PNR_TOOL) -exit -no_init -threads $(PNR_THREADS)

# picture stage, as 6_final for the routed layout
IMAGE_STAGE ?= 3_place

# picture groups, first match wins
IMAGE_GROUPS_check_lane = spare_* u_context.* u_compare.* u_ingress.* u_fetch.* u_capture.* u_fields.* u_events.*
IMAGE_GROUPS_script_engine = u_fetch.* u_align.* u_steps.* u_load.* u_registers.*

define pnr_level

.PHONY: netlist-$(1) floorplan-$(1) place-$(1) cts-$(1) route-$(1) finish-$(1) step-$(1) check-$(1) def-$(1) image-$(1) ir-$(1) abstract-$(1)

# a new netlist or SDC, or a changed setting or hook, restarts the level from
# its first database; settings and hooks are compared by content
netlist-$(1):
	@test -s $(call pnr_netlist,$(1)) || { echo "no netlist at $(call pnr_netlist,$(1))"; exit 1; }
	@test -s $(call pnr_sdc,$(1)) || { echo "no constraints at $(call pnr_sdc,$(1))"; exit 1; }
	@mkdir -p $(call pnr_results,$(1))
	@digest=$$$$(find $(PNR_ROOT)/flow/common $(PNR_ROOT)/flow/$(1) $(PNR_ROOT)/tools/pnr.mk $(PNR_ROOT)/tools/post_route_repair.tcl \
	    -type f | sort | xargs sha1sum | sed 's| .*/| |' | sha1sum | cut -d ' ' -f 1); \
	if ! cmp -s $(call pnr_netlist,$(1)) $(call pnr_results,$(1))/1_2_yosys.v || \
	    ! cmp -s $(call pnr_sdc,$(1)) $(call pnr_results,$(1))/1_2_yosys.sdc || \
	    test "$$$$digest" != "$$$$(cat $(call pnr_results,$(1))/flow_inputs.sha1 2> /dev/null)" || \
	    ! test -e $(call pnr_results,$(1))/1_synth.odb; then \
	  cp $(call pnr_netlist,$(1)) $(call pnr_results,$(1))/1_2_yosys.v; \
	  cp $(call pnr_sdc,$(1)) $(call pnr_results,$(1))/1_2_yosys.sdc; \
	  rm -f $(call pnr_results,$(1))/1_synth.odb $(call pnr_results,$(1))/1_synth.sdc; \
	  echo "$$$$digest" > $(call pnr_results,$(1))/flow_inputs.sha1; \
	  echo "$(1): new netlist, constraints or flow settings, the flow starts again"; \
	fi

floorplan-$(1): netlist-$(1)
	$(call pnr_flow,$(1)) floorplan
	$(PNR_ROOT)/tools/check_pnr_logs.sh $(call pnr_logs,$(1))

# the floorplan check's log of an earlier database, a bad one included, goes
place-$(1): netlist-$(1)
	$(call pnr_flow,$(1)) place
	rm -f $(call pnr_logs,$(1))/check_floorplan.log
	$(PNR_ROOT)/tools/check_pnr_logs.sh $(call pnr_logs,$(1))
	$(MAKE) --no-print-directory -f $(PNR_ROOT)/tools/pnr.mk check-$(1)

cts-$(1) route-$(1) finish-$(1): %-$(1): netlist-$(1)
	for stage in $$(call pnr_chain_$$*,$(1)); do $(call pnr_flow,$(1)) $$$$stage || exit 1; done
	$(PNR_ROOT)/tools/check_pnr_logs.sh $(call pnr_logs,$(1))

step-$(1):
	@test -n "$(STEP)" || { echo "name the flow step, as STEP=3_3_place_gp"; exit 1; }
	$(call pnr_flow,$(1)) do-$(STEP)

check-$(1):
	rm -f $(call pnr_logs,$(1))/check_floorplan.log
	cd $(PNR_ROOT) && $(call pnr_flow,$(1)) run RUN_SCRIPT=$(PNR_ROOT)/scripts/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=check_floorplan DESIGN_ODB=$(or $(DESIGN_ODB),$(call pnr_results,$(1))/3_place.odb)
	grep -q "^floorplan check: [0-9]* passed, 0 failed$$$$" $(call pnr_logs,$(1))/check_floorplan.log

ir-$(1):
	$(call pnr_flow,$(1)) run RUN_SCRIPT=$(PNR_ROOT)/flow/common/ir_estimate.tcl RUN_LOG_NAME_STEM=3_place_ir

# the top's views, a LEF and one Liberty model a corner from the placed
# database, each corner in a laypnr session of its own
abstract-$(1):
	rm -rf $(PNR_BUILD)/$(1)/abstract
	mkdir -p $(PNR_BUILD)/$(1)/abstract
	grep -v '^ *set_driving_cell' $(call pnr_sdc,$(1)) > $(PNR_BUILD)/$(1)/abstract/$(1)_views.sdc
	for corner in slow fast typical; do \
	  $(call pnr_flow,$(1)) run RUN_SCRIPT=$(PNR_ROOT)/flow/common/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$$$corner \
	    CORNERS=$$$$corner ABSTRACT_STAGE=$(or $(ABSTRACT_STAGE),6_final) ABSTRACT_SDC=$(PNR_BUILD)/$(1)/abstract/$(1)_views.sdc \
	    ABSTRACT_DIR=$(PNR_BUILD)/$(1)/abstract > /dev/null || exit 1; \
	  ! grep -E '^(\[ERROR|Error)' $(call pnr_logs,$(1))/abstract_$$$$corner.log || exit 1; \
	  test -s $(PNR_BUILD)/$(1)/abstract/$(1)_$$$$corner.lib || exit 1; \
	done
	test -s $(PNR_BUILD)/$(1)/abstract/$(1).lef
	ls $(PNR_BUILD)/$(1)/abstract

def-$(1):
	echo "read_db $(call pnr_results,$(1))/$(IMAGE_STAGE).odb; write_def $(call pnr_results,$(1))/$(IMAGE_STAGE).def" > $(call pnr_work,$(1))/write_def.tcl
	$(pnr_script) $(call pnr_work,$(1))/write_def.tcl

image-$(1): def-$(1)
	cd $(PNR_ROOT) && DESIGN_DEF=$(call pnr_results,$(1))/$(IMAGE_STAGE).def \
	  LEF_FILES="$(wildcard $(FLOW_HOME)/platforms/asap7/lef/*.lef)" \
	  IMAGE_GROUPS="$(IMAGE_GROUPS_$(1))" IMAGE_FILE=$(or $(IMAGE_FILE),$(PNR_ROOT)/doc/images/$(1)_placed.png) \
	  klayout -zz -r scripts/placed_image.py

endef

$(foreach level,$(PNR_LEVELS),$(eval $(call pnr_level,$(level))))
