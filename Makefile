SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := test
.DELETE_ON_ERROR:

LEVELS := check_lane script_engine response_checker

include $(sort $(wildcard tools/*.mk))

.PHONY: test ci bench synth early signoff views handoff tools-check equiv-check_lane equiv-check_lane-synth eco-tree metal-eco-tree
.PHONY: $(addprefix bench-,$(LEVELS)) bench-check_lane_eco bench-check_lane_metal_eco $(addprefix synth-,$(LEVELS)) $(addprefix early-,$(LEVELS))

# the ci test
test:
	$(MAKE) tools-check
	$(MAKE) -j4 bench
	$(MAKE) wdata-hold-proof
	$(MAKE) xcheck
	$(MAKE) synth
	$(MAKE) place-check_lane
	$(MAKE) scan-check-check_lane
	$(MAKE) equiv-check_lane
	$(MAKE) early

ci:
	.ci/run

# testbench, mutants and line and branch coverage at every level, and of the
# lane with the metal-only change, which with its bit clear is the lane of
# the header-name change; make signoff judges both
bench: $(addprefix bench-,$(LEVELS)) bench-check_lane_metal_eco

# the three levels and the changed lane run side by side, four jobs each
BENCH_JOBS ?= 4

$(addprefix bench-,$(LEVELS)): bench-%:
	signoff run signoff/$*.toml --only lock,design,bench,mutants,coverage -j $(BENCH_JOBS)

bench-check_lane_eco: eco-tree
	signoff run signoff/check_lane_eco.toml --only lock,design,bench,mutants,coverage -j $(BENCH_JOBS)

bench-check_lane_metal_eco: metal-eco-tree
	signoff run signoff/check_lane_metal_eco.toml --only lock,design,bench,mutants,coverage -j $(BENCH_JOBS)

synth: $(addprefix synth-,$(LEVELS))

# constraints before routing, on the placed lane and the other levels' netlists
early: $(addprefix early-,$(LEVELS))

early-check_lane: def-check_lane
	signoff run signoff/check_lane.toml --early $(call pnr_results,check_lane)/3_place.def

early-script_engine: synth-script_engine
	signoff run signoff/script_engine.toml --early build/script_engine/synth/script_engine.v

early-response_checker: synth-response_checker
	signoff run signoff/response_checker.toml --early build/response_checker/synth/response_checker.v

# a layout always starts from a current netlist, which the netlist check of
# each level's first stage compares
$(foreach level,check_lane script_engine,$(eval floorplan-$(level) place-$(level) cts-$(level) route-$(level) finish-$(level): synth-$(level)))
$(foreach level,$(LEVELS),$(eval netlist-$(level): synth-$(level)))

# Every level from a clean checkout to GDS, then the sign-off command at each
# level and the project's own checks. Outside CI. Each step runs even when an
# earlier check failed, and the target fails at the end if any did.
SIGNOFF_JOBS ?= 8
# extra options of each whole sign-off run: --record renews runs/signoff.csv,
# --release applies the release bars
SIGNOFF_FLAGS ?=

views: finish-check_lane finish-script_engine
	$(MAKE) abstract-check_lane abstract-script_engine

signoff:
	$(MAKE) synth
	$(MAKE) views
	$(MAKE) finish-response_checker
	failed=""; \
	for level in check_lane script_engine response_checker; do \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || failed="$$failed $$level"; \
	done; \
	for check in $(addprefix scan-check-,$(LEVELS)) xcheck flat-timing targets path-classes buffer-table ir-sum; do \
	  $(MAKE) $$check SCAN_CHECK_STAGE=6_final || failed="$$failed $$check"; \
	done; \
	$(MAKE) signoff-eco || failed="$$failed signoff-eco"; \
	$(MAKE) signoff-metal-eco || failed="$$failed signoff-metal-eco"; \
	test -z "$$failed" || { echo "signoff: failed:$$failed"; exit 1; }

# The late change from the frozen databases: the changed lane's layout and
# views and the top's GDS with it, the sign-off command on the changed lane and
# on the top with the changed lane in all four places, and the project's own
# checks of the frozen design run again with the changed lane.
ECO_LANE_RESULTS_DIR = build/eco/check_lane/pnr/results/asap7/check_lane/base
ECO_CHECKS = eco-scan-check eco-xcheck eco-flat-timing eco-targets

.PHONY: signoff-eco $(ECO_CHECKS)

signoff-eco:
	$(MAKE) eco-synth
	$(MAKE) eco
	$(MAKE) eco-equiv
	failed=""; \
	for level in check_lane_eco response_checker_eco; do \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || failed="$$failed $$level"; \
	done; \
	for check in $(ECO_CHECKS); do \
	  $(MAKE) $$check || failed="$$failed $$check"; \
	done; \
	test -z "$$failed" || { echo "signoff-eco: failed:$$failed"; exit 1; }

eco-scan-check:
	$(MAKE) scan-check-check_lane scan-check-response_checker SCAN_CHECK_STAGE=6_final \
	  SCAN_CHECK_RESULTS_check_lane=$(abspath $(ECO_LANE_RESULTS_DIR))

eco-xcheck:
	$(MAKE) xcheck-check_lane xcheck-response_checker XCHECK_RTL=build/eco/tree/rtl

ECO_FLAT_REPORTS = $(abspath build/flat_eco/reports)
eco-flat-timing:
	$(MAKE) flat-timing FLAT_REPORTS=$(ECO_FLAT_REPORTS) \
	  FLAT_LANE_NETLIST=$(abspath build/signoff/check_lane_eco/layout/final.v) \
	  FLAT_LANE_SPEF_SS=$(abspath build/signoff/check_lane_eco/parasitics/SS.spef) \
	  FLAT_LANE_SPEF_FF=$(abspath build/signoff/check_lane_eco/parasitics/FF.spef) \
	  FLAT_TOP_NETLIST=$(abspath build/signoff/response_checker_eco/layout/final.v) \
	  FLAT_TOP_SPEF_SS=$(abspath build/signoff/response_checker_eco/parasitics/SS.spef) \
	  FLAT_TOP_SPEF_FF=$(abspath build/signoff/response_checker_eco/parasitics/FF.spef)

eco-targets:
	$(MAKE) targets TARGETS_DIR=$(abspath build/targets_eco) LANE_VIEWS=$(abspath build/eco/check_lane/abstract) \
	  FINAL_DEF_check_lane=$(abspath build/signoff/check_lane_eco/layout/final.def) \
	  SPEF_check_lane=$(abspath build/signoff/check_lane_eco/parasitics/SS.spef) \
	  FINAL_DEF_response_checker=$(abspath build/signoff/response_checker_eco/layout/final.def) \
	  SPEF_response_checker=$(abspath build/signoff/response_checker_eco/parasitics/SS.spef)

# The metal-only ECO from the header-name ECO's routed lane, after
# signoff-eco in the same tree: the patched lane's synthesis, the layout
# stage, the changed lane's views and the top's GDS with it, equivalence, the
# sign-off command on both levels and the project's checks with the changed
# lane in all four places.
METAL_LANE_RESULTS_DIR = build/metal_eco/check_lane/pnr/results/asap7/check_lane/base
METAL_CHECKS = wdata-hold-proof metal-eco-scan-check metal-eco-xcheck metal-eco-flat-timing metal-eco-targets

.PHONY: signoff-metal-eco $(METAL_CHECKS)

signoff-metal-eco:
	$(MAKE) metal-eco-synth
	$(MAKE) metal-eco
	$(MAKE) metal-eco-equiv
	failed=""; \
	for level in check_lane_metal_eco response_checker_metal_eco; do \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || failed="$$failed $$level"; \
	done; \
	for check in $(METAL_CHECKS); do \
	  $(MAKE) $$check || failed="$$failed $$check"; \
	done; \
	test -z "$$failed" || { echo "signoff-metal-eco: failed:$$failed"; exit 1; }

# The lanes' write-data bit has two cycles at the top
# (constraints/response_checker_metal_eco.sdc). The bus is proved to hold it in
# the cycle after each lane request, and the proof must fail on a copy of the
# bus that loads it while a request is active.
FORMAL_DIR = build/formal/config_bus_hold
wdata-hold-proof: metal-eco-tree
	rm -rf $(FORMAL_DIR)
	mkdir -p $(FORMAL_DIR)/bus $(FORMAL_DIR)/fault
	cp tests/formal/config_bus_hold.sv tests/formal/config_bus_hold.sby $(METAL_TREE)/rtl/top_config_bus.sv $(FORMAL_DIR)/bus/
	cp tests/formal/config_bus_hold.sv tests/formal/config_bus_hold.sby $(FORMAL_DIR)/fault/
	sed '0,/^    if (start) begin$$/s//    if (request) begin/' $(METAL_TREE)/rtl/top_config_bus.sv > $(FORMAL_DIR)/fault/top_config_bus.sv
	! cmp -s $(METAL_TREE)/rtl/top_config_bus.sv $(FORMAL_DIR)/fault/top_config_bus.sv
	cd $(FORMAL_DIR)/bus && sby -f config_bus_hold.sby > sby.log 2>&1 || { tail -20 sby.log; exit 1; }
	grep -q "config_bus_hold_prove\] DONE (PASS, rc=0)" $(FORMAL_DIR)/bus/sby.log
	grep -q "config_bus_hold_cover\] DONE (PASS, rc=0)" $(FORMAL_DIR)/bus/sby.log
	cd $(FORMAL_DIR)/fault && { sby -f config_bus_hold.sby prove > sby.log 2>&1; test $$? -eq 2; } || { tail -20 sby.log; exit 1; }
	grep -q "failed assertion config_bus_hold\..* at config_bus_hold.sv:" $(FORMAL_DIR)/fault/sby.log
	@echo "wdata-hold-proof: PASS (proved on the bus, reached by a cover, refuted on the faulty copy)"

metal-eco-scan-check:
	$(MAKE) scan-check-check_lane scan-check-response_checker SCAN_CHECK_STAGE=6_final \
	  SCAN_CHECK_RESULTS_check_lane=$(abspath $(METAL_LANE_RESULTS_DIR))

metal-eco-xcheck:
	$(MAKE) xcheck-check_lane xcheck-response_checker XCHECK_RTL=build/metal_eco/tree/rtl

METAL_FLAT_REPORTS = $(abspath build/flat_metal_eco/reports)
metal-eco-flat-timing:
	$(MAKE) flat-timing FLAT_REPORTS=$(METAL_FLAT_REPORTS) \
	  FLAT_TOP_SDC_func="$(abspath constraints/response_checker_func.sdc constraints/response_checker_metal_eco.sdc)" \
	  FLAT_SDC_func="$(abspath constraints/response_checker_func_flat.sdc constraints/response_checker_metal_eco_flat.sdc)" \
	  FLAT_LANE_NETLIST=$(abspath build/signoff/check_lane_metal_eco/layout/final.v) \
	  FLAT_LANE_SPEF_SS=$(abspath build/signoff/check_lane_metal_eco/parasitics/SS.spef) \
	  FLAT_LANE_SPEF_FF=$(abspath build/signoff/check_lane_metal_eco/parasitics/FF.spef) \
	  FLAT_TOP_NETLIST=$(abspath build/signoff/response_checker_metal_eco/layout/final.v) \
	  FLAT_TOP_SPEF_SS=$(abspath build/signoff/response_checker_metal_eco/parasitics/SS.spef) \
	  FLAT_TOP_SPEF_FF=$(abspath build/signoff/response_checker_metal_eco/parasitics/FF.spef)

metal-eco-targets:
	$(MAKE) targets TARGETS_DIR=$(abspath build/targets_metal_eco) LANE_VIEWS=$(abspath build/metal_eco/check_lane/abstract) \
	  FINAL_DEF_check_lane=$(abspath build/signoff/check_lane_metal_eco/layout/final.def) \
	  SPEF_check_lane=$(abspath build/signoff/check_lane_metal_eco/parasitics/SS.spef) \
	  FINAL_DEF_response_checker=$(abspath build/signoff/response_checker_metal_eco/layout/final.def) \
	  SPEF_response_checker=$(abspath build/signoff/response_checker_metal_eco/parasitics/SS.spef)

# Static drop through both levels: each partition's own drop added to the
# top's at that partition's pins, per rail, from the sign-off runs.
IR_SUM_INSTANCES = u_lane_0=check_lane u_lane_1=check_lane u_lane_2=check_lane u_lane_3=check_lane \
  u_script_engine=script_engine

.PHONY: ir-sum
ir-sum:
	python3 scripts/ir_sum.py build/signoff $(IR_SUM_INSTANCES)

# The hand-off views of the three designs, each from its routed database, in
# build/handoff/frozen, build/handoff/eco and build/handoff/metal_eco, a
# folder a level: the database, GDS, LEF, Liberty for each corner, the routed
# netlist with scan, SPEF and the SDC of both modes; the partitions' port
# budgets by mode in budgets/, and flat timing in both modes at SS and FF in
# flat/, on the sign-off runs' netlists and parasitics, so after make
# signoff. A changed design is its changed lane, the frozen engine, and the
# frozen top's layout with its GDS merged again and its views written over
# the changed lane's. The kit has one extraction rule set, so one SPEF serves
# every corner. Outside CI.
HANDOFF = build/handoff
HANDOFF_ROOT = $(abspath $(HANDOFF))
routed = build/$(1)/pnr/results/asap7/$(1)/base
ECO_TOP_RESULTS_DIR = build/eco/response_checker/pnr/results/asap7/response_checker/base
METAL_TOP_RESULTS_DIR = build/metal_eco/response_checker/pnr/results/asap7/response_checker/base

# $(1) design, $(2) level, $(3) routed results, $(4) LEF and Liberty folder
define handoff_level
	mkdir -p $(HANDOFF)/$(1)/$(2)
	for kind in odb gds v spef; do cp $(3)/6_final.$$kind $(HANDOFF)/$(1)/$(2)/$(2).$$kind || exit 1; done
	cp $(4)/$(2).lef $(4)/$(2)_*.lib $(HANDOFF)/$(1)/$(2)/
	cp constraints/$(2)_func.sdc constraints/$(2)_shift.sdc $(HANDOFF)/$(1)/$(2)/

endef

handoff:
	for level in $(LEVELS) check_lane_eco response_checker_eco check_lane_metal_eco response_checker_metal_eco; do \
	  test -s build/signoff/$$level/layout/final.v || { echo "handoff: no sign-off run of $$level in build/signoff: run make signoff first"; exit 1; }; \
	done
	$(MAKE) views
	$(MAKE) finish-response_checker
	$(MAKE) abstract-response_checker
	$(MAKE) eco
	$(MAKE) eco-top-abstract
	$(MAKE) metal-eco
	$(MAKE) metal-eco-top-abstract
	rm -rf $(HANDOFF)
	$(foreach level,$(LEVELS),$(call handoff_level,frozen,$(level),$(call routed,$(level)),build/$(level)/abstract))
	$(call handoff_level,eco,check_lane,$(ECO_LANE_RESULTS_DIR),build/eco/check_lane/abstract)
	$(call handoff_level,eco,script_engine,$(call routed,script_engine),build/script_engine/abstract)
	$(call handoff_level,eco,response_checker,$(ECO_TOP_RESULTS_DIR),build/eco/response_checker/abstract)
	$(call handoff_level,metal_eco,check_lane,$(METAL_LANE_RESULTS_DIR),build/metal_eco/check_lane/abstract)
	$(call handoff_level,metal_eco,script_engine,$(call routed,script_engine),build/script_engine/abstract)
	$(call handoff_level,metal_eco,response_checker,$(METAL_TOP_RESULTS_DIR),build/metal_eco/response_checker/abstract)
	cp constraints/response_checker_metal_eco.sdc $(HANDOFF)/metal_eco/response_checker/
	$(MAKE) port-budgets BUDGETS_DIR=$(HANDOFF_ROOT)/frozen/budgets
	$(MAKE) port-budgets BUDGETS_DIR=$(HANDOFF_ROOT)/eco/budgets \
	  BUDGETS_NETLIST_check_lane=$(abspath $(ECO_LANE_RESULTS_DIR))/6_final.v
	$(MAKE) flat-timing FLAT_REPORTS=$(HANDOFF_ROOT)/frozen/flat
	$(MAKE) eco-flat-timing ECO_FLAT_REPORTS=$(HANDOFF_ROOT)/eco/flat
	$(MAKE) port-budgets BUDGETS_DIR=$(HANDOFF_ROOT)/metal_eco/budgets \
	  BUDGETS_NETLIST_check_lane=$(abspath $(METAL_LANE_RESULTS_DIR))/6_final.v
	$(MAKE) metal-eco-flat-timing METAL_FLAT_REPORTS=$(HANDOFF_ROOT)/metal_eco/flat
	ls -l $(HANDOFF)/frozen/* $(HANDOFF)/eco/* $(HANDOFF)/metal_eco/*

# The late change: the frozen sources with the patches of eco/ applied, in a
# copy of their own, so that the frozen design still builds from rtl/.
ECO_TREE = build/eco/tree
ECO_PATCHES = $(sort $(wildcard eco/*.patch))

eco-tree:
	test -n "$(ECO_PATCHES)" || { echo "eco: no patch in eco/"; exit 1; }
	rm -rf $(ECO_TREE)
	mkdir -p $(ECO_TREE)
	cp -r rtl model tb designs design.json $(ECO_TREE)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 -s -d $(ECO_TREE) --no-backup-if-mismatch -F 0 < $$patch || exit 1; \
	done
	! find $(ECO_TREE) -name '*.rej' -o -name '*.orig' | grep .
	jq --arg tree $(ECO_TREE)/ '(.files, .inc, .bench.files, .bench.inc) |= map($$tree + .) | .model = $$tree + .model' \
	  $(ECO_TREE)/designs/check_lane.json > $(ECO_TREE)/check_lane_eco.json
	jq --arg tree $(ECO_TREE)/ '(.files, .inc, .bench.files, .bench.inc) |= map($$tree + .) | .model = $$tree + .model' \
	  $(ECO_TREE)/design.json > $(ECO_TREE)/response_checker_eco.json

# The metal-only ECO: the header-name ECO's sources with the patches of
# eco/metal/ applied on top, in a copy of their own.
METAL_TREE = build/metal_eco/tree
METAL_PATCHES = $(sort $(wildcard eco/metal/*.patch))

metal-eco-tree:
	test -n "$(METAL_PATCHES)" || { echo "metal eco: no patch in eco/metal/"; exit 1; }
	$(MAKE) eco-tree
	rm -rf $(METAL_TREE)
	mkdir -p $(METAL_TREE)
	cp -r $(addprefix $(ECO_TREE)/,rtl model tb designs design.json) $(METAL_TREE)/
	for patch in $(METAL_PATCHES); do \
	  patch -p1 -s -d $(METAL_TREE) --no-backup-if-mismatch -F 0 < $$patch || exit 1; \
	done
	! find $(METAL_TREE) -name '*.rej' -o -name '*.orig' | grep .
	jq --arg tree $(METAL_TREE)/ '(.files, .inc, .bench.files, .bench.inc) |= map($$tree + .) | .model = $$tree + .model' \
	  $(METAL_TREE)/designs/check_lane.json > $(METAL_TREE)/check_lane_metal_eco.json
	jq --arg tree $(METAL_TREE)/ '(.files, .inc, .bench.files, .bench.inc) |= map($$tree + .) | .model = $$tree + .model' \
	  $(METAL_TREE)/design.json > $(METAL_TREE)/response_checker_metal_eco.json
