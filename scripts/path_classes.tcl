# Worst setup and hold path of each class of path at one level, mode and
# corner: every path, every path but the scan ports', the scan ports, the scan
# links, register to register, and each interface group of ports, named by
# the port names' first word and direction.
set report $::env(CLASS_REPORT)
file mkdir [file dirname $report]

foreach library $::env(CLASS_LIBERTY) {
  read_liberty $library
}
foreach netlist $::env(CLASS_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(CLASS_TOP)
foreach {instance spef} $::env(CLASS_SPEFS) {
  if {$instance eq "-"} {
    read_spef $spef
  } else {
    read_spef -path $instance $spef
  }
}
set ::clock_tree_built 1
read_sdc $::env(CLASS_SDC)

# the worst path of a class, as slack, start and end, or a dash where the
# class has no constrained path
proc worst {delay args} {
  set ends [find_timing_paths {*}$args -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    return [list - - -]
  }
  set path [lindex $ends 0]
  set slack [get_property $path slack]
  if {$slack eq "INF" || $slack eq ""} {
    return [list - - -]
  }
  return [list [format %.1f $slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

set clocks [get_ports -quiet [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]]
set clock_names [lmap port $clocks {get_full_name $port}]
set scan_inputs [get_ports -quiet {scan_in*}]
set scan_outputs [get_ports -quiet {scan_out*}]
set scan_links [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ SDFH*" *] -filter "lib_pin_name == SI"]
set function_pins [get_pins -quiet -of_objects [all_registers] \
  -filter "direction == input && lib_pin_name != SI && lib_pin_name != SE && lib_pin_name != CLK && lib_pin_name != clk"]

# interface groups
set groups [dict create]
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clock_names || [string match scan_* $name]} {
    continue
  }
  regsub {[_\[].*$} $name "" word
  set direction [get_property $port direction]
  dict lappend groups "$direction $word" $port
}

set rows {}
foreach delay {max min} {
  set check [expr {$delay eq "max" ? "setup" : "hold"}]
  lappend rows [list $check "every path" {*}[worst $delay]]

  # every path but the scan ports': the worst of the classes below without them
  set candidates {}
  lappend candidates [worst $delay -from [all_registers -clock_pins] -to $function_pins]
  if {[llength $scan_links]} {
    lappend candidates [worst $delay -from [all_registers -clock_pins] -to $scan_links]
  }
  dict for {key ports} $groups {
    if {[lindex $key 0] eq "input"} {
      lappend candidates [worst $delay -from $ports]
    } else {
      lappend candidates [worst $delay -to $ports]
    }
  }
  set best [list - - -]
  foreach candidate $candidates {
    if {[lindex $candidate 0] ne "-" && ([lindex $best 0] eq "-" || [lindex $candidate 0] < [lindex $best 0])} {
      set best $candidate
    }
  }
  lappend rows [list $check "without scan ports" {*}$best]

  if {[llength $scan_inputs]} {
    lappend rows [list $check "scan inputs" {*}[worst $delay -from $scan_inputs]]
  }
  if {[llength $scan_outputs]} {
    lappend rows [list $check "scan outputs" {*}[worst $delay -to $scan_outputs]]
  }
  lappend rows [list $check "register to register" {*}[lindex $candidates 0]]
  set index 1
  if {[llength $scan_links]} {
    lappend rows [list $check "scan links" {*}[lindex $candidates 1]]
    set index 2
  }
  dict for {key ports} $groups {
    lappend rows [list $check "$key ports" {*}[lindex $candidates $index]]
    incr index
  }
}

set channel [open $report w]
foreach row $rows {
  puts $channel [join $row "\t"]
}
close $channel
puts "path classes: [llength $rows] rows in $report"
