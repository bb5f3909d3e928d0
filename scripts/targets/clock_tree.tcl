source [file join [file dirname [info script]] layout.tcl]

set check clock_tree
if { [catch {
  foreach library [setting LIB_FILES] {
    read_liberty [readable $library]
  }
  read_layout
} block] } {
  fail $check $block
}
set check "$check [$block getName]"

# constraints with the tree marked as built
set ::clock_tree_built 1
if { [catch { read_sdc [readable [setting SDC_FILE]] } message] } {
  fail $check $message
}
set_propagated_clock [all_clocks]

# registers of each clock, memories aside
set registers {}
foreach clock [all_clocks] {
  set pins {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if { ![[[$iterm getInst] getMaster] isBlock] } {
      lappend pins $pin
    }
  }
  if { [llength $pins] == 0 } {
    fail $check "clock [get_name $clock] reaches no register"
  }
  lappend registers [get_name $clock] $pins
}

# The tree is walked up from each register through buffers, inverters and
# clock gates, so that its nets can be held to the parasitics.
proc clock_input { inst } {
  set inputs {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if { [$mterm getIoType] == "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK} } {
      if { [$mterm getSigType] == "CLOCK" || [$mterm getName] == "CLK" } {
        return $iterm
      }
      lappend inputs $iterm
    }
  }
  return [expr { [llength $inputs] == 1 ? [lindex $inputs 0] : "" }]
}

set tree_nets [dict create]
set tree_cells [dict create]
set straight 0
foreach {clock pins} $registers {
  foreach pin $pins {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if { $net != "NULL" && [llength [$net getBTerms]] > 0 } {
      incr straight
    }
    while { $net != "NULL" && ![dict exists $tree_nets [$net getName]] } {
      dict set tree_nets [$net getName] 1
      set driver ""
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          set driver $iterm
        }
      }
      if { $driver == "" } {
        break
      }
      set input [clock_input [$driver getInst]]
      if { $input == "" } {
        break
      }
      dict set tree_cells [[$driver getInst] getName] 1
      set net [$input getNet]
    }
  }
}
if { $straight > 0 } {
  fail $check "no clock tree: $straight registers take their clock straight from a port"
}

# parasitics on every net of the tree
if { [catch { read_spef [readable [setting SPEF_FILE]] } message] } {
  fail $check $message
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if { ![regexp {Found \d+ unannotated drivers} $annotation] } {
  fail $check "the parasitics' annotation report has no count of unannotated drivers"
}
set bare {}
set listed 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if { [string match "Found *" $name] } {
    if { $listed } {
      break
    }
    set listed 1
    continue
  }
  if { !$listed || $name == "" } {
    continue
  }
  set pins [get_pins -quiet $name]
  set ports [get_ports -quiet $name]
  if { [llength $pins] == 1 } {
    set net [[sta::sta_to_db_pin $pins] getNet]
  } elseif { [llength $ports] == 1 } {
    set net [[sta::sta_to_db_port $ports] getNet]
  } else {
    fail $check "the annotation report names $name, which is no pin or port"
  }
  if { $net != "NULL" && [dict exists $tree_nets [$net getName]] } {
    lappend bare [$net getName]
  }
}
if { [llength $bare] > 0 } {
  fail $check "[llength $bare] clock nets have no parasitics: [join [lrange $bare 0 4] {, }]"
}

# Insertion delay is the clock's arrival at each register's clock pin at
# the slow corner. The derates are taken off, so that the figures are the
# tree's own.
unset_timing_derate
set scale [expr { [sta::unit_scale time] / 1e-12 }]
set figures {}
foreach {clock pins} $registers {
  set arrivals {}
  foreach pin $pins {
    lappend arrivals [expr { [get_property $pin arrival_max_rise] * $scale }]
  }
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set latest [tcl::mathfunc::max {*}$arrivals]
  lappend figures [format "%s at %d registers %.1f to %.1f ps, skew %.1f ps" \
    $clock [llength $pins] $earliest $latest [expr { $latest - $earliest }]]
}
verdict 1 $check "insertion delay [join $figures {, }], through [dict size $tree_cells] tree cells on [dict size $tree_nets] nets, all with parasitics, at SS without derates, reported only, since the specification sets no limit"
