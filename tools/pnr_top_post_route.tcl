# Hold is repaired once more on extracted parasitics, in both modes, to 10 ps,
# with laypnr's repair of a routed design. Without it the routed top kept under
# half of the 12 ps margin of the earlier repairs at the fast corner, and
# sign-off extracts and times the layout afresh.
set ::clock_tree_built 1
set extraction [list -ext_model_file $::env(RCX_RULES)]

read_sdc $::env(FLOW_SDC_FILE)
repair_routed_timing -hold_margin 10 -extract_args $extraction

read_sdc $::env(SHIFT_SDC_FILE)
repair_routed_timing -hold_margin 10 -skip_design -extract_args $extraction

read_sdc $::env(FLOW_SDC_FILE)
report_worst_slack -max
report_worst_slack -min
