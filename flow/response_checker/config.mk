export DESIGN_NAME = response_checker
export DESIGN_NICKNAME = response_checker
export PLATFORM = asap7

TOP_FLOW_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
TOP_ROOT := $(abspath $(TOP_FLOW_DIR)../..)

# netlist and constraints
export SYNTH_NETLIST_FILES ?= $(TOP_ROOT)/build/response_checker/synth/response_checker.v
export SDC_FILE ?= $(TOP_ROOT)/constraints/response_checker_func.sdc

# partition abstracts
include $(TOP_FLOW_DIR)views.mk

# platform and corners
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PARTITION_SLOW_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PARTITION_FAST_LIBS)
export ADDITIONAL_LEFS = $(PARTITION_LEFS)
export ADDITIONAL_LIBS = $(PARTITION_SLOW_LIBS)
export LAYER_PARASITICS_FILE = $(TOP_FLOW_DIR)../common/parasitics.tcl
export NUM_CORES ?= 2

# floorplan: the L outline is set from the abstracts before the floorplan starts
export PRE_FLOORPLAN_TCL = $(TOP_FLOW_DIR)floorplan.tcl
export IO_CONSTRAINTS = $(TOP_FLOW_DIR)pins.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)partitions.tcl
# rows keep their own halo, and the west region must not lose its rows to one
export MACRO_PLACE_HALO = 0 0
export TAPCELL_TCL = $(TOP_FLOW_DIR)rows.tcl
export PDN_TCL = $(TOP_FLOW_DIR)pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW_DIR)bumps.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4
# every port gets a buffer of its own in the top
export DONT_BUFFER_PORTS = 0

# scan: the top's flip-flops are swapped after the floorplan and stitched after
# the first global placement
export POST_FLOORPLAN_TCL = $(TOP_FLOW_DIR)../common/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)scan_stitch.tcl

# placement
export PLACE_DENSITY = 0.40
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100
export SETUP_SLACK_MARGIN = 0
# Hold margins by path class, as in the partitions: 10 ps on functional
# paths, which the repair on the routed top keeps in both modes once the port
# budgets count from the routed tree, and 8 ps on scan links, repaired in
# shift mode only.
export HOLD_SLACK_MARGIN = 10
export SCAN_HOLD_SLACK_MARGIN = 8
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW_DIR)../common/post_detail_place.tcl

# clock tree
export FLOW_SDC_FILE = $(SDC_FILE)
export SHIFT_SDC_FILE = $(subst _func.sdc,_shift.sdc,$(SDC_FILE))
export PRE_CTS_TCL = $(TOP_FLOW_DIR)pre_cts.tcl
export POST_CTS_TCL = $(TOP_FLOW_DIR)post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L

# routing: the scan enable tree is repaired with scan_en free after global
# routing, since case analysis hides its slew from the flow's repairs
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)../common/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)../common/post_global_route.tcl
export SCAN_LINKS_TCL = $(TOP_FLOW_DIR)../common/scan_links.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)pre_final_report.tcl
