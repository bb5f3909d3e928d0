FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

# sources by level
WRAPPER_RTL := $(wildcard rtl/sram_*.sv) rtl/clock_gate.sv rtl/sync_cell.sv
RTL_check_lane := $(sort rtl/check_lane.sv $(wildcard rtl/lane_*.sv) $(WRAPPER_RTL))
RTL_script_engine := $(sort rtl/script_engine.sv $(wildcard rtl/engine_*.sv) $(WRAPPER_RTL))
RTL_response_checker := $(sort rtl/response_checker.sv $(wildcard rtl/top_*.sv) $(RTL_check_lane) $(RTL_script_engine))

MACROS_check_lane := fakeram_256x128
MACROS_script_engine := fakeram7_64x256 fakeram_256x64
MACROS_response_checker :=

BLACKBOXES_response_checker := check_lane script_engine

# synthesis
define synth_level
synth-$(1): build/$(1)/synth/$(1).v build/$(1)/synth/$(1).sdc

build/$(1)/synth/$(1).v: tools/synth.tcl constraints/$(1)_func.sdc $$(RTL_$(1))
	rm -rf build/$(1)/synth/stages build/$(1)/synth/hints
	mkdir -p build/$(1)/synth
	SYNTH_TOP=$(1) SYNTH_OUT=build/$(1)/synth SYNTH_SDC=constraints/$(1)_func.sdc \
	SYNTH_RTL="$$(RTL_$(1))" SYNTH_MACROS="$$(MACROS_$(1))" SYNTH_BLACKBOXES="$$(BLACKBOXES_$(1))" \
	SYNTH_PARAMETERS="$$(PARAMETERS_$(1))" PLATFORM_DIR=$$(PLATFORM_DIR) \
	gatesyn tools/synth.tcl > build/$(1)/synth/synth.log 2>&1 || { tail -20 build/$(1)/synth/synth.log; exit 1; }
	! grep -E '$$(SYNTH_LOG_FAULTS)' build/$(1)/synth/synth.log
	cat build/$(1)/synth/counts.txt

build/$(1)/synth/$(1).sdc: constraints/$(1)_func.sdc
	mkdir -p build/$(1)/synth
	cp $$< $$@
endef
$(foreach level,$(LEVELS),$(eval $(call synth_level,$(level))))

# a failed or unmatched constraint, an unclocked register or an untimed port fails synthesis
SYNTH_LOG_FAULTS := \[SDC-00[236]\]

# equivalence of a lane netlist with its rtl, run in the real folder with the inputs one level down;
# the third and fourth arguments name other rtl and synthesis hints
EQCHECK_LIBS := $(foreach vt,R L SL,$(foreach group,AO_$(vt)VT_SS_nldm_211120.lib.gz INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
  OA_$(vt)VT_SS_nldm_211120.lib.gz SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz SEQ_$(vt)VT_SS_nldm_220123.lib,$(LIB_DIR)/asap7sc7p5t_$(group))) \
  $(LIB_DIR)/fakeram_256x128.lib
define eqcheck_job
	rm -rf $(1)
	mkdir -p $(1)/inputs
	cd $(1) && cd $$(pwd -P) && \
	gatesyn ref --top check_lane $(addprefix --lib ,$(EQCHECK_LIBS)) --remove-port scan_out \
	  --findings inputs/reference.found -o inputs/reference.v $(abspath $(or $(3),$(RTL_check_lane))) > reference.log 2>&1 && \
	tclsh $(abspath tools/strip_ports.tcl) $(2) inputs/netlist.v scan_out && \
	$(if $(filter -,$(4)),true,cp -r $(abspath $(or $(4),build/check_lane/synth/hints)) inputs/hints) && \
	tclsh $(abspath tools/eqcheck_job.tcl) check_lane $(if $(filter -,$(4)),-,inputs/hints) inputs/reference.found $(EQCHECK_LIBS) > job.yaml && \
	eqcheck --config job.yaml > eqcheck.log 2>&1 || { tail -30 eqcheck.log; exit 1; }
	grep Verdict $(1)/eqcheck.log
endef

# the last netlist of the flow that ci runs is the placed lane
equiv-check_lane: build/check_lane/synth/check_lane.v
	mkdir -p build/check_lane/eqcheck_placed
	echo "read_db $(call pnr_results,check_lane)/3_place.odb" > build/check_lane/eqcheck_placed/write_netlist.tcl
	echo "write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $(abspath build/check_lane/eqcheck_placed/check_lane.v)" \
	  >> build/check_lane/eqcheck_placed/write_netlist.tcl
	$(pnr_script) build/check_lane/eqcheck_placed/write_netlist.tcl > build/check_lane/eqcheck_placed/write_netlist.log 2>&1
	$(call eqcheck_job,$(abspath build/check_lane/eqcheck),$(abspath build/check_lane/eqcheck_placed/check_lane.v))

equiv-check_lane-synth: build/check_lane/synth/check_lane.v
	$(call eqcheck_job,$(abspath build/check_lane/eqcheck_synth),$(abspath build/check_lane/synth/check_lane.v))

# tools that the flow needs and no package provides
tools-check:
	@for tool in gatesyn laypnr eqcheck poppy signoff; do \
	  command -v $$tool > /dev/null || { echo "$$tool is not installed"; exit 1; }; \
	done
