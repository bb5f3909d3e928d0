# port budgets count from the built tree, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_wire_rc -clock -layer M5
estimate_parasitics -placement

repair_timing_helper
detailed_placement

# Shift mode, with scan_en at 1. The functional pass has kept the hold
# margin wherever setup allowed it, and this pass sees no setup limit, so it
# repairs only what misses hold outright.
read_sdc $::env(SHIFT_SDC_FILE)
estimate_parasitics -placement
repair_timing -hold -hold_margin 0 -verbose
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# the functional constraints go on to routing
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
