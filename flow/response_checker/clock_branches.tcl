proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return ""
}

# branch of a register's clock: axi behind the AXI clock gate, whatever other
# gates or buffers follow it, core otherwise
proc clock_branch { inst axi_gate } {
  set net [[$inst findITerm CLK] getNet]
  for { set depth 0 } { $depth < 32 } { incr depth } {
    set driver [net_driver $net]
    if { $driver == "" } {
      return core
    }
    if { [$driver getName] == $axi_gate } {
      return axi
    }
    set input [$driver findITerm CLK]
    if { $input == "NULL" } {
      set input [$driver findITerm A]
    }
    if { $input == "NULL" } {
      error "clock: the clock of [$inst getName] passes [$driver getName], which is neither a gate nor a buffer"
    }
    set net [$input getNet]
  }
  error "clock: the clock of [$inst getName] has no source within 32 cells"
}

# A partition's insertion delay, from the max_clock_tree_path arc of its
# timing view: the latest register at the sharpest clock slew. A view written
# with ideal clocks gives 0.
proc view_insertion_delay { view } {
  set channel [open $view]
  set text [read $channel]
  close $channel
  if { ![regexp {timing_type : max_clock_tree_path;[^\}]*?values\("([-0-9.]+)[,"]} $text -> latency] } {
    error "clock: $view has no max_clock_tree_path arc"
  }
  return $latency
}
