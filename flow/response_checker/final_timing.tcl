# One corner a session, as sign-off times it: with both loaded, the AXI
# clock's latency mixes the corners.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(TOP_STAGE)
set corner $::env(CORNERS)
read_db $::env(RESULTS_DIR)/$stage.odb

# the committed constraints, since the flow's own copy names the other corner's cells
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
read_spef $::env(RESULTS_DIR)/$stage.spef

set report [file join $::env(REPORTS_DIR) ${stage}_timing_$corner.rpt]
set channel [open $report w]
foreach mode {func shift} sdc [list $::env(FLOW_SDC_FILE) $::env(SHIFT_SDC_FILE)] {
  read_sdc $sdc
  puts $channel [format "%s_%s_setup_wns_ps %.1f" $mode $corner [worst_slack -max]]
  puts $channel [format "%s_%s_setup_tns_ps %.1f" $mode $corner [total_negative_slack -max]]
  puts $channel [format "%s_%s_hold_wns_ps %.1f" $mode $corner [worst_slack -min]]
  puts $channel [format "%s_%s_hold_tns_ps %.1f" $mode $corner [total_negative_slack -min]]
}
close $channel

read_sdc $::env(FLOW_SDC_FILE)
report_clock_latency -include_internal_latency >> $report
report_clock_skew >> $report
report_clock_skew -hold >> $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -group_path_count 2 -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -group_path_count 2 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts "timing: $report"
