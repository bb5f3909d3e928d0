# Static drop of the top's grid fed at the bump sites, with each partition
# drawing an estimated current at its M6 pins. The estimate follows the top's
# own power per cell, scaled to the partitions' planned cell counts, plus the
# memories' figures of the specification.
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(TOP_STAGE)
load_design $stage.odb $stage.sdc
estimate_parasitics -placement

# M8 and M9 have no resistance in the platform, which stops the analysis
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0.1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0.1

set block [ord::get_db_block]
set top_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] } {
    incr top_cells
  }
}
set_power_activity -global -activity 0.2
set top_mw [expr { [lindex [sta::design_power [sta::find_corner slow]] 3] * 1e3 }]
set per_cell_mw [expr { $top_mw / $top_cells }]

set planned {check_lane {23000 4.0} script_engine {18000 8.4}}
set partition_mw 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [dict exists $planned $master] } {
    lassign [dict get $planned $master] cells memories_mw
    set power [expr { $cells * $per_cell_mw + $memories_mw }]
    set_pdnsim_inst_power -inst [$inst getName] -power [expr { $power * 1e-3 }]
    set partition_mw [expr { $partition_mw + $power }]
  }
}

set report [open $::env(REPORTS_DIR)/${stage}_ir.rpt w]
puts $report [format "top_cells %d\ntop_power_mw %.2f\nper_cell_uw %.3f\npartition_power_mw %.1f\ntotal_power_mw %.1f" \
  $top_cells $top_mw [expr { $per_cell_mw * 1e3 }] $partition_mw [expr { $top_mw + $partition_mw }]]
close $report

foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner slow -vsrc $::env(RESULTS_DIR)/bumps_$net.csv \
    -voltage_file $::env(REPORTS_DIR)/${stage}_ir_$net.csv
}
