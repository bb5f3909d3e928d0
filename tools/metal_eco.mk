# The metal-only change on the header-name ECO's routed lane by laypnr and
# eqcheck: the EXACT_CASE bit made of the lane's spare cells by the layout
# stage flow/check_lane_metal_eco/eco.tcl, with every cell and fill in place,
# then the changed lane's GDS, views and equivalence, and the top's GDS with
# this lane merged. Outside CI.
#
# The stage reads the header-name ECO's results but does not name them as
# prerequisites, so that make never rebuilds that ECO or the frozen lane for
# it: run make eco first, once.

METAL_ECO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
METAL_ECO_BUILD = $(METAL_ECO_ROOT)/build/metal_eco
METAL_ECO_LANE = $(METAL_ECO_BUILD)/check_lane
METAL_ECO_LANE_RESULTS = $(METAL_ECO_LANE)/pnr/results/asap7/check_lane/base
METAL_ECO_LANE_LOGS = $(METAL_ECO_LANE)/pnr/logs/asap7/check_lane/base
METAL_ECO_START = $(METAL_ECO_ROOT)/build/eco/check_lane/pnr/results/asap7/check_lane/base
METAL_ECO_TREE = build/metal_eco/tree
METAL_ECO_RTL_check_lane = $(addprefix $(METAL_ECO_TREE)/,$(RTL_check_lane))
METAL_ECO_TOP_WORK = $(METAL_ECO_BUILD)/response_checker/pnr
METAL_ECO_TOP_RESULTS = $(METAL_ECO_TOP_WORK)/results/asap7/response_checker/base
METAL_ECO_FROZEN_TOP = $(METAL_ECO_ROOT)/build/response_checker/pnr/results/asap7/response_checker/base

# The changed nets are routed up to METAL_ECO_ROUTING_TOP with every other
# net's wires held. The wire comparison then fails if any other net moved, if
# a wire was added on METAL_ECO_UPPER_LAYERS, where the changed nets can only
# lose their old wires, or if METAL_ECO_HELD_LAYERS changed at all. An empty
# top routes the changed nets by the plain incremental route, which may move
# other nets' wires on any layer.
METAL_ECO_ROUTING_TOP = M4
METAL_ECO_UPPER_LAYERS = V4 M5 V5 M6
METAL_ECO_HELD_LAYERS =

METAL_ECO_TECH_LEF = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

metal_eco_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(METAL_ECO_ROOT)/flow/check_lane/config.mk \
  WORK_HOME=$(METAL_ECO_LANE)/pnr \
  OPENROAD_EXE=$(PNR_TOOL) \
  SDC_FILE=$(METAL_ECO_ROOT)/constraints/check_lane_func.sdc \
  NUM_CORES=$(PNR_THREADS) \
  DONT_USE_CELLS="$(PNR_DONT_USE)" \
  ECO_DATABASE=$(METAL_ECO_START)/6_final.odb ECO_RESULTS=$(METAL_ECO_LANE_RESULTS) \
  ECO_ROUTING_TOP=$(METAL_ECO_ROUTING_TOP)

.PHONY: metal-eco metal-eco-layout metal-eco-abstract metal-eco-synth metal-eco-equiv metal-eco-top-gds metal-eco-image

metal-eco: metal-eco-layout metal-eco-abstract metal-eco-top-gds

metal-eco-layout: $(METAL_ECO_LANE_RESULTS)/6_final.gds

$(METAL_ECO_LANE_RESULTS)/6_final.odb: $(wildcard flow/check_lane_metal_eco/*.tcl) scripts/splice_nets.py scripts/wire_changes.py \
  flow/check_lane/config.mk
	for kind in odb def; do \
	  test -s $(METAL_ECO_START)/6_final.$$kind || { echo "metal eco: no $(METAL_ECO_START)/6_final.$$kind, run make eco first"; exit 1; }; \
	done
	rm -rf $(METAL_ECO_LANE)/pnr
	mkdir -p $(METAL_ECO_LANE_RESULTS)
	$(metal_eco_flow) run RUN_SCRIPT=$(METAL_ECO_ROOT)/flow/check_lane_metal_eco/eco.tcl RUN_LOG_NAME_STEM=6_metal_eco > /dev/null
	! grep -E '^\[ERROR |^Error: |STA-03[0-9][0-9]\].* not found' $(METAL_ECO_LANE_LOGS)/6_metal_eco.log
ifneq ($(METAL_ECO_ROUTING_TOP),)
	$(metal_eco_flow) run RUN_SCRIPT=$(METAL_ECO_ROOT)/flow/check_lane_metal_eco/route_held.tcl RUN_LOG_NAME_STEM=6_metal_eco_route > /dev/null
	! grep -E '^\[ERROR |^Error: ' $(METAL_ECO_LANE_LOGS)/6_metal_eco_route.log
	python3 scripts/splice_nets.py $(METAL_ECO_LANE_RESULTS)/edited.def $(METAL_ECO_LANE_RESULTS)/routed_changed.def \
	  $(METAL_ECO_LANE_RESULTS)/changed_nets.txt $(METAL_ECO_LANE_RESULTS)/spliced.def --lef $(METAL_ECO_TECH_LEF)
	$(metal_eco_flow) run RUN_SCRIPT=$(METAL_ECO_ROOT)/flow/check_lane_metal_eco/finish.tcl RUN_LOG_NAME_STEM=6_metal_eco_finish \
	  ECO_ROUTED_DEF=$(METAL_ECO_LANE_RESULTS)/spliced.def > /dev/null
	! grep -E '^\[ERROR |^Error: |STA-03[0-9][0-9]\].* not found' $(METAL_ECO_LANE_LOGS)/6_metal_eco_finish.log
endif
	cat $(METAL_ECO_LANE_LOGS)/6_metal_eco*.log | grep "^metal eco "
	test ! -s $(METAL_ECO_LANE_RESULTS)/eco_final_drc.rpt || { echo "metal eco: routing violations in $(METAL_ECO_LANE_RESULTS)/eco_final_drc.rpt"; exit 1; }
	python3 scripts/wire_changes.py $(METAL_ECO_START)/6_final.def $(METAL_ECO_LANE_RESULTS)/6_final.def \
	  --lef $(METAL_ECO_TECH_LEF) --held $(METAL_ECO_HELD_LAYERS) \
	  $(if $(METAL_ECO_ROUTING_TOP),--removals-only $(METAL_ECO_UPPER_LAYERS) --no-moved-nets) \
	  > $(METAL_ECO_LANE_RESULTS)/wire_changes.txt || { cat $(METAL_ECO_LANE_RESULTS)/wire_changes.txt; exit 1; }
	cat $(METAL_ECO_LANE_RESULTS)/wire_changes.txt
	cp $(METAL_ECO_LANE_RESULTS)/eco.spef $(METAL_ECO_LANE_RESULTS)/6_final.spef
	cp $(METAL_ECO_LANE_RESULTS)/6_final.sdc $(METAL_ECO_LANE_RESULTS)/6_1_fill.sdc
	cp $(METAL_ECO_START)/scan_chains.txt $(METAL_ECO_LANE_RESULTS)/scan_chains.txt
	test -s $@

$(METAL_ECO_LANE_RESULTS)/6_final.gds: $(METAL_ECO_LANE_RESULTS)/6_final.odb
	$(metal_eco_flow) do-gds > $(METAL_ECO_LANE)/gds.log 2>&1 || { tail -20 $(METAL_ECO_LANE)/gds.log; exit 1; }
	test -s $@

# the changed lane's LEF and Liberty, one corner a session
metal-eco-abstract: metal-eco-layout
	$(MAKE) abstract-check_lane PNR_BUILD=$(METAL_ECO_BUILD)

# the patched lane, synthesized as the frozen one was, the reference of the
# change's equivalence
metal-eco-synth: $(METAL_ECO_LANE)/synth/check_lane.v

$(METAL_ECO_LANE)/synth/check_lane.v: tools/synth.tcl constraints/check_lane_func.sdc $(wildcard rtl/*.sv) \
  $(wildcard eco/*.patch) $(wildcard eco/metal/*.patch)
	$(MAKE) metal-eco-tree
	rm -rf $(METAL_ECO_LANE)/synth
	mkdir -p $(METAL_ECO_LANE)/synth
	SYNTH_TOP=check_lane SYNTH_OUT=$(METAL_ECO_LANE)/synth SYNTH_SDC=constraints/check_lane_func.sdc \
	SYNTH_RTL="$(METAL_ECO_RTL_check_lane)" SYNTH_MACROS="$(MACROS_check_lane)" SYNTH_BLACKBOXES="" \
	SYNTH_PARAMETERS="$(PARAMETERS_check_lane)" PLATFORM_DIR=$(PLATFORM_DIR) \
	gatesyn tools/synth.tcl > $(METAL_ECO_LANE)/synth/synth.log 2>&1 || { tail -20 $(METAL_ECO_LANE)/synth/synth.log; exit 1; }
	! grep -E '$(SYNTH_LOG_FAULTS)' $(METAL_ECO_LANE)/synth/synth.log
	cat $(METAL_ECO_LANE)/synth/counts.txt

# The routed lane keeps the register names of the header-name ECO's
# synthesis, and eqcheck found no relation between it and the patched RTL
# within 1,500 s, with or without a reset. The proof is made in two steps,
# which together give it: the patched lane's synthesis against the patched
# RTL, and the routed lane against that synthesis, read as the golden.
.PHONY: metal-eco-equiv-synth metal-eco-equiv-routed
metal-eco-equiv: metal-eco-equiv-synth metal-eco-equiv-routed

metal-eco-equiv-synth: $(METAL_ECO_LANE)/synth/check_lane.v
	$(call eqcheck_job,$(METAL_ECO_LANE)/eqcheck_synth,$(METAL_ECO_LANE)/synth/check_lane.v,$(METAL_ECO_RTL_check_lane),$(METAL_ECO_LANE)/synth/hints)

metal-eco-equiv-routed: $(METAL_ECO_LANE)/synth/check_lane.v $(METAL_ECO_LANE_RESULTS)/6_final.odb
	$(call eqcheck_job,$(METAL_ECO_LANE)/eqcheck,$(METAL_ECO_LANE_RESULTS)/6_final.v,$(METAL_ECO_LANE)/synth/check_lane.v,-)

# The top keeps its frozen layout; its GDS is merged again with this lane.
metal-eco-top-gds: metal-eco-layout
	rm -rf $(METAL_ECO_TOP_WORK)
	mkdir -p $(METAL_ECO_TOP_RESULTS) $(METAL_ECO_TOP_WORK)/logs/asap7/response_checker/base
	cp $(METAL_ECO_FROZEN_TOP)/6_final.def $(METAL_ECO_FROZEN_TOP)/6_final.odb $(METAL_ECO_FROZEN_TOP)/6_final.v \
	  $(METAL_ECO_FROZEN_TOP)/6_final.sdc $(METAL_ECO_FROZEN_TOP)/6_final.spef $(METAL_ECO_TOP_RESULTS)/
	$(MAKE) --no-print-directory -f tools/pnr_top.mk gds-response_checker TOP_WORK=$(METAL_ECO_TOP_WORK) \
	  LANE_VIEWS=$(METAL_ECO_LANE)/abstract LANE_GDS=$(METAL_ECO_LANE_RESULTS)/6_final.gds > $(METAL_ECO_BUILD)/response_checker/gds.log 2>&1 \
	  || { tail -20 $(METAL_ECO_BUILD)/response_checker/gds.log; exit 1; }
	test -s $(METAL_ECO_TOP_RESULTS)/6_final.gds

# the lane's cells, red the spares that the change uses
METAL_ECO_IMAGE = $(METAL_ECO_ROOT)/doc/images/check_lane_metal_eco_routed.png
metal-eco-image: $(METAL_ECO_LANE_RESULTS)/6_final.odb
	cd $(METAL_ECO_ROOT) && DESIGN_DEF=$(METAL_ECO_LANE_RESULTS)/6_final.def \
	  LEF_FILES="$(wildcard $(FLOW_HOME)/platforms/asap7/lef/*.lef)" \
	  IMAGE_GROUPS="@$(METAL_ECO_LANE_RESULTS)/used_spares.txt" IMAGE_FILE=$(METAL_ECO_IMAGE) \
	  klayout -zz -r scripts/placed_image.py

# The top's LEF and Liberty on its frozen layout with this lane's views, one
# corner a session, after metal-eco.
METAL_ECO_TOP_VIEWS = $(METAL_ECO_BUILD)/response_checker/abstract
.PHONY: metal-eco-top-abstract
metal-eco-top-abstract:
	$(MAKE) --no-print-directory -f tools/pnr_top.mk abstract-response_checker TOP_WORK=$(METAL_ECO_TOP_WORK) \
	  LANE_VIEWS=$(METAL_ECO_LANE)/abstract TOP_VIEWS=$(METAL_ECO_TOP_VIEWS)
