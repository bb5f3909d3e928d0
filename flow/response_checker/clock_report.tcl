# Clock arrival at the top's registers, by branch, and at the partitions'
# registers, which is the arrival at their pin plus their views' insertion
# delay. One corner a session, as sign-off times it.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file dirname [info script]]/clock_branches.tcl
set stage $::env(TOP_STAGE)
set corner $::env(CORNERS)
read_db $::env(RESULTS_DIR)/$stage.odb

# the committed constraints, since the flow's own copy names the other corner's cells
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
if { [file exists $::env(RESULTS_DIR)/$stage.spef] } {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
  estimate_parasitics -placement
}

set insertion(check_lane) [view_insertion_delay [lsearch -inline $::env(PARTITION_[string toupper $corner]_LIBS) *check_lane_$corner.lib]]
set insertion(script_engine) [view_insertion_delay [lsearch -inline $::env(PARTITION_[string toupper $corner]_LIBS) *script_engine_$corner.lib]]

set block [ord::get_db_block]
set axi_gate u_axi_clock.u_axi_clock_gate.u_icg
foreach class {core axi lockup partitions} {
  set arrivals($class) {}
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [[$inst getMaster] isBlock] } {
    set pin [get_pins [$inst getName]/clk]
    set arrival [expr { [get_property $pin arrival_max_rise] + $insertion($master) }]
    lappend arrivals(partitions) $arrival
    puts [format "clock: %-16s pin %.1f ps, registers %.1f ps" [$inst getName] [get_property $pin arrival_max_rise] $arrival]
  } elseif { [string match SDFH* $master] } {
    lappend arrivals([clock_branch $inst $axi_gate]) [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
  } elseif { [string match DLL* $master] } {
    lappend arrivals(lockup) [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
  }
}

set report [open $::env(REPORTS_DIR)/${stage}_clock_$corner.rpt w]
set all {}
foreach class {core axi lockup partitions} {
  set values [lsort -real $arrivals($class)]
  if { [llength $values] == 0 } {
    error "clock: no $class registers"
  }
  set sum 0.0
  foreach value $values {
    set sum [expr { $sum + $value }]
  }
  set mean($class) [expr { $sum / [llength $values] }]
  puts $report [format "%s_%s_count %d" $class $corner [llength $values]]
  puts $report [format "%s_%s_min_ps %.1f" $class $corner [lindex $values 0]]
  puts $report [format "%s_%s_mean_ps %.1f" $class $corner $mean($class)]
  puts $report [format "%s_%s_max_ps %.1f" $class $corner [lindex $values end]]
  if { $class != "lockup" } {
    lappend all {*}$values
  }
}
set all [lsort -real $all]
puts $report [format "registers_%s_spread_ps %.1f" $corner [expr { [lindex $all end] - [lindex $all 0] }]]
puts $report [format "axi_minus_core_%s_ps %.1f" $corner [expr { $mean(axi) - $mean(core) }]]
puts $report [format "partitions_minus_core_%s_ps %.1f" $corner [expr { $mean(partitions) - $mean(core) }]]
close $report
report_clock_skew >> $::env(REPORTS_DIR)/${stage}_clock_$corner.rpt
report_clock_skew -hold >> $::env(REPORTS_DIR)/${stage}_clock_$corner.rpt
puts "clock: $::env(REPORTS_DIR)/${stage}_clock_$corner.rpt"
