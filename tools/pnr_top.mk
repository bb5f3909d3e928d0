# Layout of the top level, response_checker, by laypnr in OpenROAD-flow-scripts
# on gatesyn's netlist and the partitions' abstracts, a stage a target, as
# make -f tools/pnr_top.mk place-response_checker. Settings and hooks are in
# flow/response_checker. LANE_VIEWS and ENGINE_VIEWS on the command line point
# to other abstracts, LANE_GDS and ENGINE_GDS to other partition layouts.

TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
include $(TOP_ROOT)/flow/response_checker/views.mk

TOP_WORK ?= $(TOP_ROOT)/build/response_checker/pnr
TOP_RESULTS = $(TOP_WORK)/results/asap7/response_checker/base
TOP_LOGS = $(TOP_WORK)/logs/asap7/response_checker/base
TOP_REPORTS = $(TOP_WORK)/reports/asap7/response_checker/base
TOP_NETLIST ?= $(TOP_ROOT)/build/response_checker/synth/response_checker.v
TOP_SDC ?= $(TOP_ROOT)/constraints/response_checker_func.sdc
TOP_THREADS ?= 4
TOP_TOOL ?= $(shell command -v laypnr)
TOP_STAGE ?= 3_place
FLOW_HOME ?= /opt/orfs/flow

# the partitions' list, given on the command line because the platform sets its own
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* SDFL* DFFASR* ICG*

# Setup margin of the repair on the routed top: flat timing read lane 1's
# scan_out path to scan_out[6] 19 ps later than the top's flow did through
# the lane's view (-4.5 against +14.9 ps), and the next paths have over
# 100 ps.
TOP_ROUTED_SETUP_MARGIN = 40

# laypnr's tree builder spends skew on timing unless -max_skew bounds it
TOP_CTS_ARGS = -buf_list {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L} -max_skew 25

top_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_ROOT)/flow/response_checker/config.mk \
  WORK_HOME=$(TOP_WORK) \
  OPENROAD_EXE=$(TOP_TOOL) \
  SYNTH_NETLIST_FILES=$(TOP_NETLIST) \
  SDC_FILE=$(TOP_SDC) \
  NUM_CORES=$(TOP_THREADS) \
  DONT_USE_CELLS="$(TOP_DONT_USE)" \
  LANE_VIEWS=$(LANE_VIEWS) ENGINE_VIEWS=$(ENGINE_VIEWS) \
  CTS_ARGS="$(TOP_CTS_ARGS)" \
  POST_DETAIL_ROUTE_TCL=$(TOP_ROOT)/tools/post_route_repair.tcl ROUTED_HOLD_MARGIN=10 \
  ROUTED_SETUP_MARGIN=$(TOP_ROUTED_SETUP_MARGIN) \
  -o $(TOP_RESULTS)/1_2_yosys.v \
  -o $(TOP_RESULTS)/1_2_yosys.sdc

.PHONY: netlist-response_checker floorplan-response_checker place-response_checker check-response_checker
.PHONY: cts-response_checker route-response_checker finish-response_checker
.PHONY: report-response_checker timing-response_checker def-response_checker image-response_checker
.PHONY: clock-response_checker ir-response_checker step-response_checker

# A new netlist, SDC, partition view or flow setting restarts the top from its
# first database, since the abstracts set the outline.
netlist-response_checker:
	@test -s $(TOP_NETLIST) || { echo "no netlist at $(TOP_NETLIST)"; exit 1; }
	@for view in $(PARTITION_LEFS) $(PARTITION_SLOW_LIBS) $(PARTITION_FAST_LIBS); do \
	  test -s $$view || { echo "no partition view at $$view"; exit 1; }; \
	done
	@mkdir -p $(TOP_RESULTS)
	@digest=$$(find $(TOP_ROOT)/flow/common $(TOP_ROOT)/flow/response_checker $(TOP_ROOT)/constraints/response_checker_shift.sdc \
	    $(TOP_ROOT)/tools/pnr_top.mk $(TOP_ROOT)/tools/post_route_repair.tcl \
	    $(PARTITION_LEFS) $(PARTITION_SLOW_LIBS) $(PARTITION_FAST_LIBS) -type f | sort | xargs sha1sum | sed 's| .*/| |' \
	    | sha1sum | cut -d ' ' -f 1); \
	if ! cmp -s $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v || ! cmp -s $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc || \
	    ! test -e $(TOP_RESULTS)/1_synth.odb || \
	    test "$$digest" != "$$(cat $(TOP_RESULTS)/flow_inputs.sha1 2> /dev/null)"; then \
	  cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v; \
	  cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc; \
	  rm -f $(TOP_RESULTS)/1_synth.odb $(TOP_RESULTS)/1_synth.sdc; \
	  echo "$$digest" > $(TOP_RESULTS)/flow_inputs.sha1; \
	  echo "response_checker: new netlist, constraints, views or flow settings, the flow starts again"; \
	fi

# The abstracts are read at every stage, so a new one takes the whole floorplan again.
floorplan-response_checker: netlist-response_checker
	rm -f $(TOP_LOGS)/check_floorplan.log
	$(top_flow) do-1_synth do-floorplan
	$(TOP_ROOT)/tools/check_pnr_logs.sh $(TOP_LOGS)
	$(MAKE) --no-print-directory -f $(TOP_ROOT)/tools/pnr_top.mk def-response_checker TOP_STAGE=2_floorplan

# placement swaps and stitches the scan chains and ends with a setup repair
# on the legal placement
place-response_checker: floorplan-response_checker
	$(top_flow) do-place
	$(TOP_ROOT)/tools/check_pnr_logs.sh $(TOP_LOGS)
	$(MAKE) --no-print-directory -f $(TOP_ROOT)/tools/pnr_top.mk def-response_checker check-response_checker report-response_checker

# Later stages take the flow's own targets, which build an earlier stage first
# when its database is missing or older than its inputs; from a clean start
# they find no rule for an earlier stage's constraints, which that stage
# writes on the side, so each stage before runs in a make of its own. The merged GDS needs
# the partitions' routed layouts, which the finish stage looks for first.
top_gds = ADDITIONAL_GDS="$(PARTITION_GDS)"

cts-response_checker: netlist-response_checker
	for stage in $(TOP_RESULTS)/2_1_floorplan.odb floorplan place cts; do $(top_flow) $$stage || exit 1; done
	$(TOP_ROOT)/tools/check_pnr_logs.sh $(TOP_LOGS)
	$(MAKE) --no-print-directory -f $(TOP_ROOT)/tools/pnr_top.mk report-response_checker clock-response_checker TOP_STAGE=4_cts

route-response_checker: netlist-response_checker
	for stage in $(TOP_RESULTS)/2_1_floorplan.odb floorplan place cts grt route; do $(top_flow) $$stage || exit 1; done
	$(TOP_ROOT)/tools/check_pnr_logs.sh $(TOP_LOGS)

finish-response_checker: netlist-response_checker
	@for layout in $(PARTITION_GDS); do \
	  test -s $$layout || { echo "no partition layout at $$layout, so the top's GDS cannot be merged"; exit 1; }; \
	done
	for stage in $(TOP_RESULTS)/2_1_floorplan.odb floorplan place cts grt route finish; do $(top_flow) $(top_gds) $$stage || exit 1; done
	$(TOP_ROOT)/tools/check_pnr_logs.sh $(TOP_LOGS)
	$(MAKE) --no-print-directory -f $(TOP_ROOT)/tools/pnr_top.mk report-response_checker timing-response_checker clock-response_checker \
	  TOP_STAGE=6_final

# the routed top's GDS merged again, with LANE_GDS or ENGINE_GDS from elsewhere
.PHONY: gds-response_checker
gds-response_checker:
	@for layout in $(PARTITION_GDS); do \
	  test -s $$layout || { echo "no partition layout at $$layout, so the top's GDS cannot be merged"; exit 1; }; \
	done
	$(top_flow) $(top_gds) do-gds

# clock arrival by branch, and at the partitions' registers through their views
clock-response_checker:
	for corner in slow fast; do \
	  $(top_flow) run RUN_SCRIPT=$(TOP_ROOT)/flow/response_checker/clock_report.tcl \
	    RUN_LOG_NAME_STEM=$(TOP_STAGE)_clock_$$corner TOP_STAGE=$(TOP_STAGE) CORNERS=$$corner > /dev/null || exit 1; \
	  grep -H _ps $(TOP_REPORTS)/$(TOP_STAGE)_clock_$$corner.rpt; \
	done

# setup and hold of both modes with the extracted parasitics, one corner a session
timing-response_checker:
	for corner in slow fast; do \
	  $(top_flow) run RUN_SCRIPT=$(TOP_ROOT)/flow/response_checker/final_timing.tcl \
	    RUN_LOG_NAME_STEM=$(TOP_STAGE)_timing_$$corner TOP_STAGE=$(TOP_STAGE) CORNERS=$$corner > /dev/null || exit 1; \
	  grep -H _ps $(TOP_REPORTS)/$(TOP_STAGE)_timing_$$corner.rpt | head -8; \
	done

step-response_checker:
	@test -n "$(STEP)" || { echo "name the flow step, as STEP=3_3_place_gp"; exit 1; }
	$(top_flow) do-$(STEP)

check-response_checker:
	rm -f $(TOP_LOGS)/check_floorplan.log
	cd $(TOP_ROOT) && $(top_flow) run RUN_SCRIPT=$(TOP_ROOT)/flow/response_checker/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=check_floorplan TOP_STAGE=$(TOP_STAGE)
	grep -q "^floorplan check: [0-9]* passed, 0 failed$$" $(TOP_LOGS)/check_floorplan.log

report-response_checker:
	$(top_flow) run RUN_SCRIPT=$(TOP_ROOT)/flow/response_checker/report.tcl \
	  RUN_LOG_NAME_STEM=$(TOP_STAGE)_report TOP_STAGE=$(TOP_STAGE)

# signoff and openroad read DEF, since openroad can't read laypnr's database
def-response_checker:
	cd $(TOP_RESULTS) && TOP_STAGE=$(TOP_STAGE) $(TOP_TOOL) -exit -no_init -threads $(TOP_THREADS) \
	  $(TOP_ROOT)/flow/response_checker/write_def.tcl

# a picture wide enough to draw every cell, kept small by its palette and,
# with IMAGE_SCALE (as 600x), by scaling
TOP_IMAGE = $(or $(IMAGE_FILE),$(TOP_ROOT)/doc/images/response_checker_placed.png)
image-response_checker: def-response_checker
	cd $(TOP_ROOT) && QT_QPA_PLATFORM=offscreen $(top_flow) \
	  OPENROAD_EXE=$(shell command -v openroad) run RUN_SCRIPT=$(TOP_ROOT)/flow/response_checker/picture.tcl \
	  RUN_LOG_NAME_STEM=picture DESIGN_DEF=$(TOP_RESULTS)/$(TOP_STAGE).def \
	  IMAGE_FILE=$(TOP_IMAGE)
	convert $(TOP_IMAGE) $(if $(IMAGE_SCALE),-resize $(IMAGE_SCALE)) -colors 16 PNG8:$(TOP_IMAGE)

ir-response_checker:
	$(top_flow) run RUN_SCRIPT=$(TOP_ROOT)/flow/response_checker/ir_estimate.tcl \
	  RUN_LOG_NAME_STEM=$(TOP_STAGE)_ir TOP_STAGE=$(TOP_STAGE)

# The top's own views for the chip, a LEF and one Liberty model a corner from
# the routed database, each corner in a session of its own and from an SDC
# without the driving cell. The kit's corners are slow and fast.
TOP_VIEWS = $(TOP_ROOT)/build/response_checker/abstract

.PHONY: abstract-response_checker
abstract-response_checker:
	rm -rf $(TOP_VIEWS)
	mkdir -p $(TOP_VIEWS)
	grep -v '^ *set_driving_cell' $(TOP_SDC) > $(TOP_VIEWS)/response_checker_views.sdc
	for corner in slow fast; do \
	  $(top_flow) run RUN_SCRIPT=$(TOP_ROOT)/flow/common/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner \
	    CORNERS=$$corner ABSTRACT_STAGE=6_final ABSTRACT_SDC=$(TOP_VIEWS)/response_checker_views.sdc \
	    ABSTRACT_DIR=$(TOP_VIEWS) > /dev/null || exit 1; \
	  ! grep -E '^(\[ERROR|Error)' $(TOP_LOGS)/abstract_$$corner.log || exit 1; \
	  test -s $(TOP_VIEWS)/response_checker_$$corner.lib || exit 1; \
	done
	test -s $(TOP_VIEWS)/response_checker.lef
