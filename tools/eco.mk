# The late change on the frozen lane by gatesyn, laypnr and eqcheck: the
# patched lane's synthesis (the reference netlist of the change), the fold
# logic's own synthesis, the edits from scripts/eco_rectify.py, and the
# layout stage flow/check_lane_eco/eco.tcl on the frozen routed database,
# then the changed lane's GDS, views and equivalence, and the top's GDS with
# the changed lane merged. Outside CI.

ECO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
ECO_BUILD = $(ECO_ROOT)/build/eco
ECO_LANE = $(ECO_BUILD)/check_lane
ECO_LANE_RESULTS = $(ECO_LANE)/pnr/results/asap7/check_lane/base
ECO_LANE_LOGS = $(ECO_LANE)/pnr/logs/asap7/check_lane/base
ECO_FROZEN_LANE = $(ECO_ROOT)/build/check_lane/pnr/results/asap7/check_lane/base
ECO_FOLD = $(ECO_BUILD)/header_fold
ECO_RTL_check_lane = $(addprefix build/eco/tree/,$(RTL_check_lane))
ECO_TOP_WORK = $(ECO_BUILD)/response_checker/pnr
ECO_TOP_RESULTS = $(ECO_TOP_WORK)/results/asap7/response_checker/base
ECO_FROZEN_TOP = $(ECO_ROOT)/build/response_checker/pnr/results/asap7/response_checker/base

eco_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ECO_ROOT)/flow/check_lane/config.mk \
  WORK_HOME=$(ECO_LANE)/pnr \
  OPENROAD_EXE=$(PNR_TOOL) \
  SDC_FILE=$(ECO_ROOT)/constraints/check_lane_func.sdc \
  NUM_CORES=$(PNR_THREADS) \
  DONT_USE_CELLS="$(PNR_DONT_USE)" \
  POST_DETAIL_ROUTE_TCL=$(ECO_ROOT)/tools/post_route_repair.tcl \
  ROUTED_HOLD_MARGIN=$(PNR_ROUTED_HOLD_MARGIN) ROUTED_HOLD_MODES="$(PNR_ROUTED_HOLD_MODES)"

.PHONY: eco-synth eco-fold eco-edits eco-layout eco-abstract eco-equiv eco-top-gds eco eco-image eco-top-abstract

eco: eco-layout eco-abstract eco-top-gds

# the patched lane, synthesized as the frozen one was
eco-synth: $(ECO_LANE)/synth/check_lane.v

$(ECO_LANE)/synth/check_lane.v: tools/synth.tcl constraints/check_lane_func.sdc $(wildcard rtl/*.sv) $(wildcard eco/*.patch)
	$(MAKE) eco-tree
	rm -rf $(ECO_LANE)/synth
	mkdir -p $(ECO_LANE)/synth
	SYNTH_TOP=check_lane SYNTH_OUT=$(ECO_LANE)/synth SYNTH_SDC=constraints/check_lane_func.sdc \
	SYNTH_RTL="$(ECO_RTL_check_lane)" SYNTH_MACROS="$(MACROS_check_lane)" SYNTH_BLACKBOXES="" \
	SYNTH_PARAMETERS="$(PARAMETERS_check_lane)" PLATFORM_DIR=$(PLATFORM_DIR) \
	gatesyn tools/synth.tcl > $(ECO_LANE)/synth/synth.log 2>&1 || { tail -20 $(ECO_LANE)/synth/synth.log; exit 1; }
	! grep -E '$(SYNTH_LOG_FAULTS)' $(ECO_LANE)/synth/synth.log
	cat $(ECO_LANE)/synth/counts.txt

# the fold logic, timed against the lane's late offset registers
eco-fold: $(ECO_FOLD)/header_fold.v

$(ECO_FOLD)/header_fold.v: tools/eco_synth.tcl eco/header_fold.sv eco/header_fold.sdc
	rm -rf $(ECO_FOLD)
	mkdir -p $(ECO_FOLD)
	SYNTH_TOP=header_fold SYNTH_OUT=$(ECO_FOLD) SYNTH_SDC=eco/header_fold.sdc SYNTH_RTL=eco/header_fold.sv \
	PLATFORM_DIR=$(PLATFORM_DIR) gatesyn tools/eco_synth.tcl > $(ECO_FOLD)/synth.log 2>&1 || { tail -20 $(ECO_FOLD)/synth.log; exit 1; }
	! grep -E '$(SYNTH_LOG_FAULTS)' $(ECO_FOLD)/synth.log
	test -s $@

eco-edits: $(ECO_LANE)/edits.tcl

$(ECO_LANE)/edits.tcl: scripts/eco_rectify.py $(ECO_FOLD)/header_fold.v $(ECO_FROZEN_LANE)/6_final.v
	mkdir -p $(ECO_LANE)
	python3 scripts/eco_rectify.py --frozen $(ECO_FROZEN_LANE)/6_final.v --fold $(ECO_FOLD)/header_fold.v \
	  --liberty $(EQCHECK_LIBS) --edits $@.part --report $(ECO_LANE)/edits_report.txt
	mv $@.part $@

# the layout stage on a copy of nothing: it reads the frozen database and
# writes its own, then the GDS merge of the flow
eco-layout: $(ECO_LANE_RESULTS)/6_final.gds

$(ECO_LANE_RESULTS)/6_final.odb: $(ECO_LANE)/edits.tcl $(ECO_FROZEN_LANE)/6_final.odb flow/check_lane_eco/eco.tcl \
  tools/post_route_repair.tcl flow/check_lane/config.mk
	rm -rf $(ECO_LANE)/pnr
	mkdir -p $(ECO_LANE_RESULTS)
	$(eco_flow) run RUN_SCRIPT=$(ECO_ROOT)/flow/check_lane_eco/eco.tcl RUN_LOG_NAME_STEM=6_eco \
	  ECO_DATABASE=$(ECO_FROZEN_LANE)/6_final.odb ECO_EDITS=$(ECO_LANE)/edits.tcl ECO_RESULTS=$(ECO_LANE_RESULTS) > /dev/null
	! grep -E '^\[ERROR |^Error: |STA-03[0-9][0-9]\].* not found' $(ECO_LANE_LOGS)/6_eco.log
	grep "^eco " $(ECO_LANE_LOGS)/6_eco.log
	test ! -s $(ECO_LANE_RESULTS)/eco_final_drc.rpt || { echo "eco: routing violations in $(ECO_LANE_RESULTS)/eco_final_drc.rpt"; exit 1; }
	cp $(ECO_LANE_RESULTS)/eco.spef $(ECO_LANE_RESULTS)/6_final.spef
	cp $(ECO_LANE_RESULTS)/6_final.sdc $(ECO_LANE_RESULTS)/6_1_fill.sdc
	cp $(ECO_FROZEN_LANE)/scan_chains.txt $(ECO_LANE_RESULTS)/scan_chains.txt
	test -s $@

$(ECO_LANE_RESULTS)/6_final.gds: $(ECO_LANE_RESULTS)/6_final.odb
	$(eco_flow) do-gds > $(ECO_LANE)/gds.log 2>&1 || { tail -20 $(ECO_LANE)/gds.log; exit 1; }
	test -s $@

# the changed lane's LEF and Liberty, one corner a session
eco-abstract: eco-layout
	$(MAKE) abstract-check_lane PNR_BUILD=$(ECO_BUILD)

eco-equiv: $(ECO_LANE)/synth/check_lane.v $(ECO_LANE_RESULTS)/6_final.odb
	$(call eqcheck_job,$(ECO_LANE)/eqcheck,$(ECO_LANE_RESULTS)/6_final.v,$(ECO_RTL_check_lane),$(ECO_LANE)/synth/hints)

# The top keeps its frozen layout; its GDS is merged again with the changed
# lane, and its database is that of the frozen top.
eco-top-gds: eco-layout
	rm -rf $(ECO_TOP_WORK)
	mkdir -p $(ECO_TOP_RESULTS) $(ECO_TOP_WORK)/logs/asap7/response_checker/base
	cp $(ECO_FROZEN_TOP)/6_final.def $(ECO_FROZEN_TOP)/6_final.odb $(ECO_FROZEN_TOP)/6_final.v \
	  $(ECO_FROZEN_TOP)/6_final.sdc $(ECO_FROZEN_TOP)/6_final.spef $(ECO_TOP_RESULTS)/
	$(MAKE) --no-print-directory -f tools/pnr_top.mk gds-response_checker TOP_WORK=$(ECO_TOP_WORK) \
	  LANE_VIEWS=$(ECO_BUILD)/check_lane/abstract LANE_GDS=$(ECO_LANE_RESULTS)/6_final.gds > $(ECO_BUILD)/response_checker/gds.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/response_checker/gds.log; exit 1; }
	test -s $(ECO_TOP_RESULTS)/6_final.gds

# The top's LEF and Liberty on its frozen layout with the changed lane's
# views, one corner a session, after eco.
ECO_TOP_VIEWS = $(ECO_BUILD)/response_checker/abstract
eco-top-abstract:
	$(MAKE) --no-print-directory -f tools/pnr_top.mk abstract-response_checker TOP_WORK=$(ECO_TOP_WORK) \
	  LANE_VIEWS=$(ECO_BUILD)/check_lane/abstract TOP_VIEWS=$(ECO_TOP_VIEWS)

# The changed lane's cells, the ECO's own marked: red the fold gates, fold
# logic and buffers, blue and green the offset and start registers swapped
# to their SLVT twins.
ECO_IMAGE = $(ECO_ROOT)/doc/images/check_lane_eco_routed.png
eco-image: $(ECO_LANE_RESULTS)/6_final.odb
	echo "read_db $(ECO_LANE_RESULTS)/6_final.odb; write_def $(ECO_LANE)/6_final.def" > $(ECO_LANE)/write_def.tcl
	$(pnr_script) $(ECO_LANE)/write_def.tcl > $(ECO_LANE)/write_def.log 2>&1 || { tail -5 $(ECO_LANE)/write_def.log; exit 1; }
	cd $(ECO_ROOT) && DESIGN_DEF=$(ECO_LANE)/6_final.def \
	  LEF_FILES="$(wildcard $(FLOW_HOME)/platforms/asap7/lef/*.lef)" \
	  IMAGE_GROUPS="eco_* u_compare.offset[[]* u_compare.start_byte[[]*" IMAGE_FILE=$(ECO_IMAGE) \
	  klayout -zz -r scripts/placed_image.py
