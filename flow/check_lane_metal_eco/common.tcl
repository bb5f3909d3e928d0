proc extracted_timing { label } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(ECO_RESULTS)/$label.spef
  read_spef $::env(ECO_RESULTS)/$label.spef
  foreach mode {func shift} sdc [list $::env(FLOW_SDC_FILE) $::env(SHIFT_SDC_FILE)] {
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    foreach corner $::env(CORNERS) {
      set setup [format %.1f [worst_slack -corner $corner -max]]
      set hold [format %.1f [worst_slack -corner $corner -min]]
      puts "metal eco timing $label $mode $corner: setup $setup ps, hold $hold ps"
    }
  }
  read_sdc $::env(FLOW_SDC_FILE)
  set_propagated_clock [all_clocks]
}

# Every cell, filler included, with master, place, orientation and status.
# DEF has no LOCKED or FIRM: it writes such cells FIXED, and a FIXED cell
# of SOURCE DIST reads back FIRM, so all three count as FIXED.
proc cell_record {} {
  set record {}
  foreach inst [[ord::get_db_block] getInsts] {
    set status [string map {LOCKED FIXED FIRM FIXED} [$inst getPlacementStatus]]
    lappend record [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] $status]
  }
  return [lsort $record]
}

proc write_lines { path lines } {
  set file [open $path w]
  puts $file [join $lines \n]
  close $file
}

proc read_lines { path } {
  set file [open $path]
  set lines [split [string trimright [read $file] \n] \n]
  close $file
  return $lines
}
