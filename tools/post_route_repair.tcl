# Hold is repaired once more on the routed layout with extracted parasitics,
# in both modes, by laypnr's repair of a routed design, to the margin that
# ROUTED_HOLD_MARGIN gives in ps. Without it the routed top kept under half of
# the 12 ps margin of the earlier repairs at the fast corner, and the routed
# script engine missed hold at sign-off by 5.5 ps on a scan input port, which
# the flow's last report gave +1.0 ps. The port budgets are read again here,
# so that they count from the routed clock tree's arrivals.
if { ![info exists ::env(ROUTED_HOLD_MARGIN)] } {
  error "post route repair: ROUTED_HOLD_MARGIN is not set"
}
set margin $::env(ROUTED_HOLD_MARGIN)
# setup slack to aim for in the functional round, in ps; none unless given
set setup_margin 0
if { [info exists ::env(ROUTED_SETUP_MARGIN)] } {
  set setup_margin $::env(ROUTED_SETUP_MARGIN)
}
set ::clock_tree_built 1
set extraction [list -ext_model_file $::env(RCX_RULES)]

# The flow's list of cells not to use, which this stage does not set: left
# out, the routed repair put 91 ps delay cells on a chain head's path.
set_dont_use $::env(DONT_USE_CELLS)

# Functional paths first, then the chain heads alone at zero margin, since
# their SI pins meet the scan_in setup budget too and every picosecond of
# hold delay at FF costs about three at SS. The scan links keep the shift
# round's margin.
read_sdc $::env(FLOW_SDC_FILE)
source $::env(SCAN_LINKS_TCL)
hold_out_scan {links heads}
repair_routed_timing -hold_margin $margin -setup_margin $setup_margin -extract_args $extraction
hold_in_scan {links heads}
hold_out_scan links
repair_routed_timing -hold_margin 0 -setup_margin $setup_margin -skip_design -extract_args $extraction
hold_in_scan links

# The shift round repairs the scan links alone. It sees only shift mode's
# setup, which has nanoseconds to spare, so the chains' first flip-flops,
# timed against a functional port budget, stay out of it: with them in, its
# 124 buffers took the lane's functional setup from +0.7 to -62.8 ps.
if { [info exists ::env(ROUTED_HOLD_MODES)] && "shift" ni $::env(ROUTED_HOLD_MODES) } {
  puts "post route repair: functional mode only"
} else {
  read_sdc $::env(SHIFT_SDC_FILE)
  hold_out_scan heads
  repair_routed_timing -hold_margin $::env(SCAN_HOLD_SLACK_MARGIN) -skip_design -extract_args $extraction
  hold_in_scan heads
}

read_sdc $::env(FLOW_SDC_FILE)
report_worst_slack -max
report_worst_slack -min
