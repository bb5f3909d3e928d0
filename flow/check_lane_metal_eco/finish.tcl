set results $::env(ECO_RESULTS)
source [file dirname [info script]]/common.tcl

# the lane with the changed nets routed, from the spliced DEF when they were
# routed apart
if { [[ord::get_db] getChip] == "NULL" } {
  source $::env(SCRIPTS_DIR)/util.tcl
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_def $::env(ECO_ROUTED_DEF)
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC_FILE)
  source $::env(LAYER_PARASITICS_FILE)
  set_propagated_clock [all_clocks]
}
detailed_route -check_only -output_drc $results/eco_final_drc.rpt

# base layers as they were: no cell added, removed, moved, resized or turned
set start [read_lines $results/start_cells.txt]
set end [cell_record]
set differences {}
foreach record $start {
  if { [lsearch -exact -sorted $end $record] < 0 } {
    lappend differences "was $record"
  }
}
foreach record $end {
  if { [lsearch -exact -sorted $start $record] < 0 } {
    lappend differences "is $record"
  }
}
set fill 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getType] == "CORE_SPACER" } {
    incr fill
  }
}
puts "metal eco cells: [llength $end] against [llength $start] at the start, $fill of them fill, [llength $differences] records differ"
if { [llength $differences] != 0 } {
  puts [join [lrange $differences 0 19] \n]
  error "metal eco: cells differ from the start"
}

extracted_timing eco

# the changed paths, through any signal pin of a used spare but its clock
proc spare_pins { cell } {
  set pins {}
  foreach iterm [[[ord::get_db_block] findInst $cell] getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type ni {POWER GROUND CLOCK} && [$iterm getNet] != "NULL" } {
      lappend pins [get_pins $cell/[[$iterm getMTerm] getName]]
    }
  }
  return $pins
}

set pins {}
foreach cell [read_lines $results/used_spares.txt] {
  set pins [concat $pins [spare_pins $cell]]
}

proc worst_through { pins corner delay } {
  set paths [find_timing_paths -through $pins -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack]
  if { [llength $paths] == 0 } {
    error "metal eco: no $delay path through the changed cells at $corner"
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

foreach mode {func shift} sdc [list $::env(FLOW_SDC_FILE) $::env(SHIFT_SDC_FILE)] {
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  foreach corner $::env(CORNERS) {
    puts "metal eco timing changed paths $mode $corner: setup [worst_through $pins $corner max] ps, hold [worst_through $pins $corner min] ps"
  }
}
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]

# worst paths of the lane and of the change, then each spare's own worst
report_checks -corner slow -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -corner fast -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -through $pins -corner slow -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -through $pins -corner fast -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 1
foreach cell [read_lines $results/used_spares.txt] {
  set own [spare_pins $cell]
  puts "metal eco spare $cell: setup [worst_through $own slow max] ps at SS, hold [worst_through $own fast min] ps at FF"
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
check_antennas

# results
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $results/6_final.v
write_sdc $results/6_final.sdc
