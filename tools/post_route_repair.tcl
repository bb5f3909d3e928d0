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

read_sdc $::env(FLOW_SDC_FILE)
repair_routed_timing -hold_margin $margin -setup_margin $setup_margin -extract_args $extraction

# The shift round sees only shift mode's setup, which has nanoseconds to
# spare, so its buffers may cost functional setup: on the lane its 124 took
# functional setup from +0.7 to -62.8 ps. ROUTED_HOLD_MODES leaves it out.
if { [info exists ::env(ROUTED_HOLD_MODES)] && "shift" ni $::env(ROUTED_HOLD_MODES) } {
  puts "post route repair: functional mode only"
} else {
  read_sdc $::env(SHIFT_SDC_FILE)
  repair_routed_timing -hold_margin $margin -skip_design -extract_args $extraction
}

read_sdc $::env(FLOW_SDC_FILE)
report_worst_slack -max
report_worst_slack -min
