set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set reports $::env(FLAT_REPORTS)
set failures {}
file mkdir $reports

proc verdict {} {
  global mode corner failures reports
  if {[llength $failures]} {
    set line "flat timing $mode $corner: FAIL ([join $failures {; }])"
  } else {
    set line "flat timing $mode $corner: PASS"
  }
  set channel [open $reports/verdict.txt w]
  puts $channel $line
  close $channel
  puts $line
  exit [expr {[llength $failures] ? 1 : 0}]
}

# the counts and messages of a command, kept in the report folder as well
proc captured {name script} {
  global reports
  sta::redirect_string_begin
  set status [catch {uplevel 1 $script} result]
  set text [sta::redirect_string_end]
  set channel [open $reports/$name.log w]
  puts -nonewline $channel $text
  close $channel
  puts -nonewline $text
  if {$status} {
    set last [lindex [lsearch -all -inline -not [split $text \n] {}] end]
    return -code error "$result $last"
  }
  return $text
}

proc has_load {pin} {
  set loaded 0
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} {
    if {[[$iterator next] is_load]} {
      set loaded 1
    }
  }
  $iterator finish
  return $loaded
}

# The pins of a path run back from its end through the launching clock, so
# the start is the first register clock pin or the last pin.
proc startpoint {path} {
  foreach pin [$path pins] {
    if {[get_property $pin is_register_clock]} {
      return $pin
    }
  }
  return $pin
}

proc format_ps {value} {
  format %.1f $value
}

set status [catch {

  # inputs
  set missing {}
  foreach file [concat $::env(FLAT_LIBERTY) $::env(FLAT_NETLISTS) $::env(FLAT_TOP_SPEF) \
      [lmap {instance spef} $::env(FLAT_BLOCK_SPEFS) {set spef}] $::env(FLAT_SDC)] {
    if {![file isfile $file] || [file size $file] == 0} {
      lappend missing $file
    }
  }
  if {[llength $missing]} {
    lappend failures "missing input [join [lsort -unique $missing] {, }]"
    verdict
  }

  foreach library $::env(FLAT_LIBERTY) {
    read_liberty $library
  }

  # the partitions' netlists define the modules that the top's netlist instantiates
  foreach netlist $::env(FLAT_NETLISTS) {
    read_verilog $netlist
  }
  link_design $::env(FLAT_TOP)

  # parasitics, each partition instance from its own file
  set spef_messages [captured parasitics {
    foreach {instance spef} $::env(FLAT_BLOCK_SPEFS) {
      read_spef -path $instance $spef
    }
    read_spef $::env(FLAT_TOP_SPEF)
    sta::find_delays
  }]
  set broken [regexp -all -line $::env(FLAT_PARASITIC_FAULTS) $spef_messages]
  if {$broken} {
    lappend failures "$broken warnings of loads cut off from their drivers, see parasitics.log"
  }

  # constraints
  set ::clock_tree_built $::env(FLAT_CLOCK_TREE_BUILT)
  set sdc_messages [captured sdc {foreach file $::env(FLAT_SDC) { read_sdc $file }}]
  set unmatched [regexp -all -nocase -line {warning|error} $sdc_messages]
  if {$unmatched} {
    lappend failures "$unmatched messages while reading the constraints, see sdc.log"
  }

  # The SDC's set_load on the top's outputs counts only once the parasitics
  # of those nets are read again.
  read_spef $::env(FLAT_TOP_SPEF)

  # annotation
  set annotation [captured annotation {report_parasitic_annotation -report_unannotated}]
  set counts {}
  set names {}
  set list ""
  # a driver stands one space in, and the loads that a partial driver misses two
  foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count list]} {
      dict set counts $list $count
      dict set names $list {}
    } elseif {$list ne "" && [regexp {^ (\S.*)$} $line -> name]} {
      dict lappend names $list [string trim $name]
    }
  }
  foreach list {unannotated {partially unannotated}} {
    if {![dict exists $counts $list] || [dict get $counts $list] != [llength [dict get $names $list]]} {
      error "the annotation report was not understood, see annotation.log"
    }
  }
  set unannotated [dict get $counts unannotated]
  set partial [dict get $counts {partially unannotated}]
  set significant {}
  foreach name [lsort -unique [concat {*}[dict values $names]]] {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      lappend significant $name
      continue
    }
    # a driver with no load, such as a spare cell, or a tie cell has no delay to annotate
    if {![has_load $pin]} {
      continue
    }
    if {![$pin is_top_level_port] && [string match TIE* [get_property [$pin instance] ref_name]]} {
      continue
    }
    lappend significant $name
  }
  set channel [open $reports/unannotated_significant.txt w]
  puts $channel [join $significant \n]
  close $channel
  if {[llength $significant]} {
    lappend failures "[llength $significant] loaded nets without parasitics"
  }

  # endpoints with no check
  set setup_messages [captured check_setup {check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops}]
  set unconstrained {}
  set unused_inputs {}
  set other_warnings {}
  set list ""
  foreach line [split $setup_messages \n] {
    if {[regexp {^Warning: There (?:are|is) \d+ unconstrained endpoints?} $line]} {
      set list unconstrained
    } elseif {[regexp {^Warning: } $line]} {
      set list other
      lappend other_warnings [string range $line 9 end]
    } elseif {$list eq "unconstrained" && [regexp {^\s+(\S+)$} $line -> name]} {
      # an input that reaches nothing has no path to time
      set pin [sta::find_pin $name]
      if {$pin ne "NULL" && [$pin is_top_level_port] && ![has_load $pin]} {
        lappend unused_inputs $name
      } else {
        lappend unconstrained $name
      }
    }
  }
  if {[llength $unconstrained]} {
    lappend failures "[llength $unconstrained] unconstrained endpoints"
  }
  foreach warning $other_warnings {
    lappend failures $warning
  }

  # slack
  set setup_worst [worst_slack -max]
  set setup_total [total_negative_slack -max]
  set hold_worst [worst_slack -min]
  set hold_total [total_negative_slack -min]
  set setup_violations [sta::endpoint_violation_count max]
  set hold_violations [sta::endpoint_violation_count min]
  if {$setup_worst < 0} {
    lappend failures "setup slack [format_ps $setup_worst] ps"
  }
  if {$hold_worst < 0} {
    lappend failures "hold slack [format_ps $hold_worst] ps"
  }

  set channel [open $reports/summary.txt w]
  puts $channel "mode $mode"
  puts $channel "corner $corner"
  puts $channel "clock_tree_built $::clock_tree_built"
  puts $channel "setup_worst_slack_ps [format_ps $setup_worst]"
  puts $channel "setup_total_negative_slack_ps [format_ps $setup_total]"
  puts $channel "setup_violating_endpoints $setup_violations"
  puts $channel "hold_worst_slack_ps [format_ps $hold_worst]"
  puts $channel "hold_total_negative_slack_ps [format_ps $hold_total]"
  puts $channel "hold_violating_endpoints $hold_violations"
  puts $channel "unannotated_drivers $unannotated"
  puts $channel "partially_annotated_drivers $partial"
  puts $channel "unannotated_loaded_nets [llength $significant]"
  puts $channel "parasitics_faults $broken"
  puts $channel "unconstrained_endpoints [llength $unconstrained]"
  puts $channel "unused_input_ports [llength $unused_inputs] [join $unused_inputs { }]"
  puts $channel "other_constraint_warnings [llength $other_warnings]"
  puts $channel "messages_reading_constraints $unmatched"
  foreach {side label} {max setup min hold} {
    puts $channel ""
    puts $channel "worst $label paths (slack ps, startpoint, endpoint)"
    set path_ends [find_timing_paths -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
    foreach path_end [lrange $path_ends 0 9] {
      set path [$path_end path]
      puts $channel "[format_ps [sta::time_sta_ui [$path_end slack]]] [get_full_name [startpoint $path]] [get_full_name [$path pin]]"
    }
  }
  close $channel

  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} \
    -format full_clock_expanded > $reports/setup_paths.rpt
  report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} \
    -format full_clock_expanded > $reports/hold_paths.rpt
  report_checks -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1 \
    -format end > $reports/setup_violations.rpt
  report_checks -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1 \
    -format end > $reports/hold_violations.rpt

} message]

if {$status} {
  lappend failures "stopped: [string map {\n { }} $message]"
}
verdict
