# Buffers and inverters that the layout added, by kind, from a database's
# instance names. A hold buffer is counted as a scan link's when every load at
# the end of its string is a scan flip-flop's SI pin.
read_db $::env(BUFFER_DATABASE)
set block [ord::get_db_block]
set level [$block getName]

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# the pins at the far end of a buffer string
proc string_ends {inst} {
  set ends {}
  set net [[lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
  if {$net == "NULL"} {
    return $ends
  }
  foreach iterm [loads_of $net] {
    set load [$iterm getInst]
    if {[string match hold* [$load getName]]} {
      set ends [concat $ends [string_ends $load]]
    } else {
      lappend ends $iterm
    }
  }
  return $ends
}

proc kind_of {name} {
  foreach {kind patterns} {
    hold {hold*}
    clock_tree {clkbuf* clkload* clkinv*}
    port {input* output*}
    scan {scan_out_buffer_* scan_lockup* scan_in_*_buffer scan_out_*_buffer}
    timing_repair {rebuffer* remap* load* wire* split* clone* buffer* repair* max_*}
    spare {spare_*}
  } {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $kind
      }
    }
  }
  return ""
}

set counts [dict create hold_scan_link 0 hold_functional 0 timing_repair 0 clock_tree 0 port 0 scan 0 spare 0]
set unknown {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(BUF|HB|INV|CKINV|DLL)} $master]} {
    continue
  }
  set name [$inst getName]
  set kind [kind_of $name]
  if {$kind == ""} {
    # inverters and latches of the synthesized netlist are logic
    if {[$inst getSourceType] == "NETLIST" || [string match _* $name] || [string match {*\\*} $name] || [string match *.* $name]} {
      continue
    }
    lappend unknown "$name ($master)"
    continue
  }
  if {$kind == "hold"} {
    set scan 1
    foreach end [string_ends $inst] {
      if {[[$end getMTerm] getName] != "SI" || ![string match SDFH* [[[$end getInst] getMaster] getName]]} {
        set scan 0
      }
    }
    set kind [expr {$scan ? "hold_scan_link" : "hold_functional"}]
  }
  dict incr counts $kind
}

if {[llength $unknown]} {
  puts "buffers $level: FAIL [llength $unknown] of no known kind, first [lrange $unknown 0 4]"
  exit 1
}
set total 0
dict for {kind count} $counts {
  if {$kind != "spare"} {
    incr total $count
  }
  puts "buffers $level: $kind $count"
}
puts "buffers $level: total $total"
