FLOW_COMMON := $(dir $(lastword $(MAKEFILE_LIST)))
include $(FLOW_COMMON)outline.mk

# platform
export PLATFORM = asap7
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIB_FILES)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MACRO_LIB_FILES)
export ADDITIONAL_LIBS = $(MACRO_LIB_FILES)
export ADDITIONAL_LEFS += $(MACRO_LEF_FILES)
export LAYER_PARASITICS_FILE = $(FLOW_COMMON)parasitics.tcl
export NUM_CORES ?= 3

# floorplan
export DIE_AREA = 0 0 $(DESIGN_WIDTH) $(DESIGN_HEIGHT)
export CORE_AREA = $(OUTLINE_CORE_MARGIN_X) $(OUTLINE_CORE_MARGIN_Y) \
  $(shell awk 'BEGIN { print $(DESIGN_WIDTH) - $(OUTLINE_CORE_MARGIN_X) }') \
  $(shell awk 'BEGIN { print $(DESIGN_HEIGHT) - $(OUTLINE_CORE_MARGIN_Y) }')
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export MIN_CLK_ROUTING_LAYER = M4
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export POST_FLOORPLAN_TCL = $(FLOW_COMMON)scan_swap.tcl
export MACRO_PLACE_HALO = 2.16 2.16
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export TAPCELL_TCL = $(FLOW_COMMON)tapcell.tcl
export PDN_TCL = $(FLOW_COMMON)partition_pdn.tcl
export POST_PDN_TCL = $(FLOW_COMMON)post_pdn.tcl

# Electrical repair aims below the Liberty limits, because a few rebuffered
# pins finished 2% over the slow corner's 320 ps slew limit at sign-off.
export SLEW_MARGIN = 10
export CAP_MARGIN = 10

# placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0
export TNS_END_PERCENT = 100
export POST_DETAIL_PLACE_TCL = $(FLOW_COMMON)post_detail_place.tcl

# clock tree
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export PRE_CTS_TCL = $(FLOW_COMMON)pre_cts.tcl
export POST_CTS_TCL = $(FLOW_COMMON)post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC_FILE = $(SDC_FILE)
export SHIFT_SDC_FILE = $(subst _func.sdc,_shift.sdc,$(SDC_FILE))
# Repair aims 15 ps above zero, since sign-off read the routed lane's setup
# 4.7 ps below the flow's final report (12.2 against 16.9 ps).
export SETUP_SLACK_MARGIN = 15

# Hold margins by path class, in ps. Functional paths take 10, because hold
# inside a partition reads 4 to 6 ps worse in flat timing across the
# hierarchy than in the partition's own sign-off (flat-timing-2), and the
# routed repair aims at the same 10. Scan links, repaired in shift mode only,
# take 8: on the routed lane none of 12,764 links missed hold at zero margin
# once its buffers were removed, the worst having +12.3 ps.
export HOLD_SLACK_MARGIN = 10
export SCAN_HOLD_SLACK_MARGIN = 8

# routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_COMMON)pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_COMMON)post_global_route.tcl
export SCAN_LINKS_TCL = $(FLOW_COMMON)scan_links.tcl
