# port budgets count from the built tree, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_wire_rc -clock -layer M5
estimate_parasitics -placement

source [file dirname [info script]]/../common/scan_links.tcl
hold_out_scan {links heads}
repair_timing_helper
detailed_placement
hold_in_scan {links heads}

# shift mode, with scan_en at 1, for the scan links
read_sdc $::env(SHIFT_SDC_FILE)
estimate_parasitics -placement
hold_out_scan heads
repair_timing -hold -hold_margin $::env(SCAN_HOLD_SLACK_MARGIN) -verbose
detailed_placement
hold_in_scan heads
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# the functional constraints go on to routing
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
