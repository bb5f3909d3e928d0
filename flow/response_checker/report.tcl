source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(TOP_STAGE)
load_design $stage.odb $stage.sdc
estimate_parasitics -placement

set report [file join $::env(REPORTS_DIR) ${stage}_top.rpt]
set channel [open $report w]

# area on the L
source [file dirname [info script]]/outline.tcl
set cell_area 0.0
set fill_area 0.0
set macro_area 0.0
set cells 0
set west_area 0.0
set west_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    continue
  }
  if { [regexp {^(FILLER|DECAP)} [$master getName]] } {
    set fill_area [expr { $fill_area + $area }]
    continue
  }
  set cell_area [expr { $cell_area + $area }]
  incr cells
  lassign [$inst getLocation] x y
  if { $x < $spine_west * $dbu } {
    set west_area [expr { $west_area + $area }]
    incr west_cells
  }
}
set outline_area [expr { 3.0 * $a * $b }]
puts $channel [format "outline_area_um2 %.1f" $outline_area]
puts $channel [format "bounding_box_area_um2 %.1f" [expr { 4.0 * $a * $b }]]
puts $channel [format "macro_area_um2 %.1f" $macro_area]
puts $channel [format "cell_area_um2 %.1f" $cell_area]
puts $channel "cells $cells"
puts $channel [format "filler_and_decap_area_um2 %.1f" $fill_area]
puts $channel [format "utilization_pct %.1f" [expr { 100.0 * ($cell_area + $macro_area) / $outline_area }]]
puts $channel [format "top_region_utilization_pct %.1f" \
  [expr { 100.0 * $cell_area / ($outline_area - $macro_area) }]]

# the west region is the engine's quarter less the engine
set west_region_area [expr { $spine_west * $lane0_y - $engine_width * $engine_height }]
puts $channel [format "west_region_area_um2 %.1f" $west_region_area]
puts $channel "west_region_cells $west_cells"
puts $channel [format "west_region_utilization_pct %.1f" [expr { 100.0 * $west_area / $west_region_area }]]

# timing, setup at the slow corner and hold at the fast one
puts $channel [format "setup_wns_ps %.1f" [worst_slack -max -corner slow]]
puts $channel [format "setup_tns_ps %.1f" [total_negative_slack -max -corner slow]]
puts $channel [format "hold_wns_ps %.1f" [worst_slack -min -corner fast]]
close $channel

report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -corner slow -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -corner fast -group_path_count 3 -digits 1 >> $report
check_placement -verbose
puts "report: $report"
