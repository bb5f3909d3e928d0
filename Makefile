SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := test
.DELETE_ON_ERROR:

LEVELS := check_lane script_engine response_checker

# the ECO flows of tools/eco.mk and tools/metal_eco.mk start from a frozen lane
# without the late changes, which the RTL now carries, so they stay out
include $(filter-out tools/eco.mk tools/metal_eco.mk,$(sort $(wildcard tools/*.mk)))

.PHONY: test ci bench synth early signoff views handoff tools-check equiv-check_lane equiv-check_lane-synth
.PHONY: $(addprefix bench-,$(LEVELS)) $(addprefix synth-,$(LEVELS)) $(addprefix early-,$(LEVELS))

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

# testbench, mutants and line and branch coverage at every level
bench: $(addprefix bench-,$(LEVELS))

# the three levels run side by side, four jobs each
BENCH_JOBS ?= 4

$(addprefix bench-,$(LEVELS)): bench-%:
	signoff run signoff/$*.toml --only lock,design,bench,mutants,coverage -j $(BENCH_JOBS)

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
	for check in $(addprefix scan-check-,$(LEVELS)) xcheck flat-timing targets path-classes buffer-table ir-sum wdata-hold-proof; do \
	  $(MAKE) $$check SCAN_CHECK_STAGE=6_final || failed="$$failed $$check"; \
	done; \
	test -z "$$failed" || { echo "signoff: failed:$$failed"; exit 1; }

# Each lane stores bit 0 of the write data in COMPARE_CONTROL in the cycle
# after its request. The bus is proved to hold that bit then, and the proof
# must fail on a copy of the bus that loads it while a request is active.
FORMAL_DIR = build/formal/config_bus_hold
wdata-hold-proof:
	rm -rf $(FORMAL_DIR)
	mkdir -p $(FORMAL_DIR)/bus $(FORMAL_DIR)/fault
	cp tests/formal/config_bus_hold.sv tests/formal/config_bus_hold.sby rtl/top_config_bus.sv $(FORMAL_DIR)/bus/
	cp tests/formal/config_bus_hold.sv tests/formal/config_bus_hold.sby $(FORMAL_DIR)/fault/
	sed '0,/^    if (start) begin$$/s//    if (request) begin/' rtl/top_config_bus.sv > $(FORMAL_DIR)/fault/top_config_bus.sv
	! cmp -s rtl/top_config_bus.sv $(FORMAL_DIR)/fault/top_config_bus.sv
	cd $(FORMAL_DIR)/bus && sby -f config_bus_hold.sby > sby.log 2>&1 || { tail -20 sby.log; exit 1; }
	grep -q "config_bus_hold_prove\] DONE (PASS, rc=0)" $(FORMAL_DIR)/bus/sby.log
	grep -q "config_bus_hold_cover\] DONE (PASS, rc=0)" $(FORMAL_DIR)/bus/sby.log
	cd $(FORMAL_DIR)/fault && { sby -f config_bus_hold.sby prove > sby.log 2>&1; test $$? -eq 2; } || { tail -20 sby.log; exit 1; }
	grep -q "failed assertion config_bus_hold\..* at config_bus_hold.sv:" $(FORMAL_DIR)/fault/sby.log
	@echo "wdata-hold-proof: PASS (proved on the bus, reached by a cover, refuted on the faulty copy)"

# Static drop through both levels: each partition's own drop added to the
# top's at that partition's pins, per rail, from the sign-off runs.
IR_SUM_INSTANCES = u_lane_0=check_lane u_lane_1=check_lane u_lane_2=check_lane u_lane_3=check_lane \
  u_script_engine=script_engine

.PHONY: ir-sum
ir-sum:
	python3 scripts/ir_sum.py build/signoff $(IR_SUM_INSTANCES)

# The hand-off views in build/handoff, a folder a level, each from its routed
# database: the database, GDS, LEF, Liberty for each corner, the routed
# netlist with scan, SPEF and the SDC of both modes; the partitions' port
# budgets by mode in budgets/, and flat timing in both modes at SS and FF in
# flat/, on the sign-off runs' netlists and parasitics, so after make
# signoff. The kit has one extraction rule set, so one SPEF serves every
# corner. Outside CI.
HANDOFF = build/handoff
HANDOFF_ROOT = $(abspath $(HANDOFF))
routed = build/$(1)/pnr/results/asap7/$(1)/base

# $(1) level, $(2) routed results, $(3) LEF and Liberty folder
define handoff_level
	mkdir -p $(HANDOFF)/$(1)
	for kind in odb gds v spef; do cp $(2)/6_final.$$kind $(HANDOFF)/$(1)/$(1).$$kind || exit 1; done
	cp $(3)/$(1).lef $(3)/$(1)_*.lib $(HANDOFF)/$(1)/
	cp constraints/$(1)_func.sdc constraints/$(1)_shift.sdc $(HANDOFF)/$(1)/

endef

handoff:
	for level in $(LEVELS); do \
	  test -s build/signoff/$$level/layout/final.v || { echo "handoff: no sign-off run of $$level in build/signoff: run make signoff first"; exit 1; }; \
	done
	$(MAKE) views
	$(MAKE) finish-response_checker
	$(MAKE) abstract-response_checker
	rm -rf $(HANDOFF)
	$(foreach level,$(LEVELS),$(call handoff_level,$(level),$(call routed,$(level)),build/$(level)/abstract))
	$(MAKE) port-budgets BUDGETS_DIR=$(HANDOFF_ROOT)/budgets
	$(MAKE) flat-timing FLAT_REPORTS=$(HANDOFF_ROOT)/flat
	ls -l $(HANDOFF)/*
