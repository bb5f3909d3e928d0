# Scan shift simulation of a level's placed or final netlist, as
# make scan-check-check_lane. SCAN_CHECK_NETLIST and SCAN_CHECK_CHAINS on the
# command line take another netlist or chain order instead of the database's,
# and SCAN_CHECK_RESULTS_LEVEL another results folder of a level.

SCAN_CHECK_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
SCAN_CHECK_LEVELS ?= check_lane script_engine
SCAN_CHECK_STAGE ?= 3_place
SCAN_CHECK_THREADS ?= 2
SCAN_CHECK_SECONDS ?= 120
SCAN_CHECK_LAYOUT ?= $(shell command -v laypnr)
FLOW_HOME ?= /opt/orfs/flow

scan_check_work = $(SCAN_CHECK_ROOT)/build/scan_check/$(1)
scan_check_results = $(or $(SCAN_CHECK_RESULTS_$(1)),$(SCAN_CHECK_ROOT)/build/$(1)/pnr/results/asap7/$(1)/base)
scan_check_netlist = $(or $(SCAN_CHECK_NETLIST),$(call scan_check_work,$(1))/$(1).v)
scan_check_chains = $(or $(SCAN_CHECK_CHAINS),$(SCAN_CHECK_CHAINS_$(1)),$(call scan_check_results,$(1))/scan_chains.txt)

# the kit's combinational models, RVT only, and the project's sequential ones;
# each gets LVT and SLVT twins by name
SCAN_CHECK_KIT_CELLS := $(foreach group,AO INVBUF OA SIMPLE,$(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_$(group)_RVT_TT_201020.v)
SCAN_CHECK_OWN_CELLS := $(SCAN_CHECK_ROOT)/tests/scan_check_cells.sv $(SCAN_CHECK_ROOT)/tb/macros/ICGx1_ASAP7_75t_R.sv
SCAN_CHECK_MACROS := $(filter-out %/ICGx1_ASAP7_75t_R.sv,$(wildcard $(SCAN_CHECK_ROOT)/tb/macros/*.sv))

# a top takes its partitions' netlists too
SCAN_CHECK_PARTITIONS_response_checker := check_lane script_engine

define scan_check_level

.PHONY: scan-check-$(1) scan-check-netlist-$(1)

scan-check-netlist-$(1): $(addprefix scan-check-netlist-,$(SCAN_CHECK_PARTITIONS_$(1)))
	mkdir -p $(call scan_check_work,$(1))
	rm -f $(call scan_check_work,$(1))/$(1).v
	test -s $(call scan_check_results,$(1))/$(SCAN_CHECK_STAGE).odb || { echo "$(1): no database $(SCAN_CHECK_STAGE).odb"; exit 1; }
	echo "read_db $(call scan_check_results,$(1))/$(SCAN_CHECK_STAGE).odb" > $(call scan_check_work,$(1))/write_netlist.tcl
	echo "write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $(call scan_check_work,$(1))/$(1).v" >> $(call scan_check_work,$(1))/write_netlist.tcl
	$(SCAN_CHECK_LAYOUT) -exit -no_init -threads $(SCAN_CHECK_THREADS) $(call scan_check_work,$(1))/write_netlist.tcl \
	  > $(call scan_check_work,$(1))/write_netlist.log 2>&1 || { tail -20 $(call scan_check_work,$(1))/write_netlist.log; exit 1; }
	test -s $(call scan_check_work,$(1))/$(1).v

scan-check-$(1): $(if $(SCAN_CHECK_NETLIST),,scan-check-netlist-$(1))
	test -s $(call scan_check_netlist,$(1)) || { echo "$(1): no netlist at $(call scan_check_netlist,$(1))"; exit 1; }
	test -s $(call scan_check_chains,$(1)) || { echo "$(1): no chain order at $(call scan_check_chains,$(1))"; exit 1; }
	rm -rf $(call scan_check_work,$(1))/cells $(call scan_check_work,$(1))/obj $(call scan_check_work,$(1))/shift.log
	mkdir -p $(call scan_check_work,$(1))/cells
	for file in $(SCAN_CHECK_KIT_CELLS) $(SCAN_CHECK_OWN_CELLS) $(SCAN_CHECK_CELLS_$(1)); do \
	  test -s $$$$file || { echo "$(1): no cell models at $$$$file"; exit 1; }; \
	  name=$$$$(basename $$$$file); \
	  for vt in L SL; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$$$vt/g" $$$$file > $(call scan_check_work,$(1))/cells/$$$${name%.*}_$$$$vt.v; \
	  done; \
	done
	ports=$$$$(sed -n 's/^ *input \[\([0-9]*\):0\] scan_in;/\1/p' $(call scan_check_netlist,$(1))); \
	test -n "$$$$ports" || { echo "$(1): the netlist has no scan_in bus"; exit 1; }; \
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --timescale 1ns/1ps \
	  --top-module scan_check_tb -DSCAN_CHECK_TOP=$(1) -DSCAN_CHECK_PORTS=$$$$((ports + 1)) \
	  --Mdir $(call scan_check_work,$(1))/obj -j $(SCAN_CHECK_THREADS) \
	  $(SCAN_CHECK_ROOT)/tests/scan_check_tb.sv $(call scan_check_netlist,$(1)) \
	  $(foreach partition,$(SCAN_CHECK_PARTITIONS_$(1)),$(call scan_check_work,$(partition))/$(partition).v) \
	  $(SCAN_CHECK_KIT_CELLS) $(SCAN_CHECK_OWN_CELLS) $(SCAN_CHECK_CELLS_$(1)) $(SCAN_CHECK_MACROS) $(call scan_check_work,$(1))/cells/*.v \
	  > $(call scan_check_work,$(1))/build.log 2>&1 || { tail -20 $(call scan_check_work,$(1))/build.log; exit 1; }
	timeout $(SCAN_CHECK_SECONDS) $(call scan_check_work,$(1))/obj/Vscan_check_tb +chains=$(call scan_check_chains,$(1)) \
	  +verilator+rand+reset+2 +verilator+seed+1 > $(call scan_check_work,$(1))/shift.log 2>&1 \
	  || { tail -20 $(call scan_check_work,$(1))/shift.log; exit 1; }
	grep '^scan shift' $(call scan_check_work,$(1))/shift.log
	grep -q '^scan shift check: [1-9][0-9]* passed, 0 failed$$$$' $(call scan_check_work,$(1))/shift.log

endef

$(foreach level,$(SCAN_CHECK_LEVELS),$(eval $(call scan_check_level,$(level))))

# The top's chain list holds its own two chains from its layout, then each
# partition's chains in the partition's own order, under the top's scan port
# that feeds them.
SCAN_CHECK_CHAINS_response_checker = $(call scan_check_work,response_checker)/chains.txt
SCAN_CHECK_CELLS_response_checker = $(call scan_check_work,response_checker)/lockup_cells.sv

# The repair after routing may resize the lockup latch, so every drive has a
# model.
define scan_check_lockup_cells
// lockup latches of the top's chains, by function only
module DLLx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic D,
  output logic Q
);

  always_latch begin
    if (!CLK) begin
      Q = D;
    end
  end

endmodule

module DLLx2_ASAP7_75t_R (
  input  logic CLK,
  input  logic D,
  output logic Q
);

  always_latch begin
    if (!CLK) begin
      Q = D;
    end
  end

endmodule

module DLLx3_ASAP7_75t_R (
  input  logic CLK,
  input  logic D,
  output logic Q
);

  always_latch begin
    if (!CLK) begin
      Q = D;
    end
  end

endmodule
endef
export scan_check_lockup_cells

$(if $(filter response_checker,$(SCAN_CHECK_LEVELS)),,$(eval $(call scan_check_level,response_checker)))

scan-check-response_checker: scan-check-chains-response_checker

.PHONY: scan-check-chains-response_checker
scan-check-chains-response_checker:
	mkdir -p $(call scan_check_work,response_checker)
	printf '%s\n' "$$scan_check_lockup_cells" > $(SCAN_CHECK_CELLS_response_checker)
	test -s $(call scan_check_results,response_checker)/scan_chains.txt || { echo "response_checker: no chain order of the top"; exit 1; }
	test -s $(call scan_check_results,response_checker)/scan_partitions.txt || { echo "response_checker: no list of partition chains"; exit 1; }
	cp $(call scan_check_results,response_checker)/scan_chains.txt $(SCAN_CHECK_CHAINS_response_checker)
	while read top_bit instance partition partition_bit; do \
	  list=$(SCAN_CHECK_ROOT)/build/$$partition/pnr/results/asap7/$$partition/base/scan_chains.txt; \
	  test -s $$list || { echo "response_checker: no chain order of $$partition at $$list"; exit 1; }; \
	  awk -v chain=$$partition_bit -v top=$$top_bit -v instance=$$instance '$$1 == chain { print top, $$2, instance "/" $$3 }' $$list \
	    >> $(SCAN_CHECK_CHAINS_response_checker); \
	  grep -q "^$$top_bit " $(SCAN_CHECK_CHAINS_response_checker) || { echo "response_checker: $$partition has no chain $$partition_bit"; exit 1; }; \
	done < $(call scan_check_results,response_checker)/scan_partitions.txt
	awk '{ print $$1 }' $(SCAN_CHECK_CHAINS_response_checker) | sort -n | uniq -c
