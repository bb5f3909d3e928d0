hold_in_scan {links heads}

# Both modes hold scan_en by case analysis, so the timer takes its buffer
# tree as constant and no repair looks at it, while sign-off checks its slew
# (350 ps against 320 at the routed lane's last x1 inverter). The tree is
# repaired here with scan_en free, and the constraint is put back.
set scan_enable [get_ports -quiet scan_en]
if { [llength $scan_enable] == 0 } {
  error "post global route: no scan_en port"
}
unset_case_analysis $scan_enable
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators
set_case_analysis 0 $scan_enable
