# The port budgets count from the mean clock arrival at the top's own
# registers, as in the top's timing against the partitions' views. Counted
# over the flat design, the partitions' registers would move the mean by the
# depth of their own trees.
proc top_register_reference {clock} {
  if {!$::clock_tree_built} {
    return [list -clock $clock]
  }
  set top_cells {}
  foreach cell [get_cells *] {
    dict set top_cells [get_full_name $cell] 1
  }
  set latencies {}
  foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
    if {![dict exists $top_cells [get_full_name [get_cells -of_objects $pin]]]} {
      continue
    }
    # all_registers -rise_clock also lists the registers of clocks generated
    # from this one; a reference pin that this clock does not reach would
    # count the port delays from no latency at all
    set reached 0
    foreach pin_clock [get_property $pin clocks] {
      if {[get_name $pin_clock] == $clock} {
        set reached 1
      }
    }
    if {!$reached} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    dict set latencies $pin [expr {($early + $late) / 2.0}]
  }
  if {![dict size $latencies]} {
    error "no register of the top is clocked by $clock"
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $latencies]] / [dict size $latencies]}]
  set nearest {}
  set distance Inf
  dict for {pin latency} $latencies {
    if {abs($latency - $mean) < $distance} {
      set distance [expr {abs($latency - $mean)}]
      set nearest $pin
    }
  }
  return [list -clock $clock -reference_pin $nearest]
}
