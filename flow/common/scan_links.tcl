# Scan links are the SI pins that another scan flip-flop drives. The first
# flip-flop of each chain, whose SI pin a scan_in port drives through buffers
# at most, is a chain head: its path is timed against the port's functional
# budget and stays with the functional repair.
proc scan_port_loads {net} {
  set names {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set output [$inst findITerm Y]
      if {[$output getNet] != "NULL"} {
        set names [concat $names [scan_port_loads [$output getNet]]]
      }
    } elseif {[[$iterm getMTerm] getName] == "SI"} {
      lappend names [string map {\\ ""} "[$inst getName]/SI"]
    }
  }
  return $names
}

proc scan_pins {} {
  set heads {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match scan_in* [$bterm getName]] && [$bterm getNet] != "NULL"} {
      foreach name [scan_port_loads [$bterm getNet]] {
        dict set heads $name 1
      }
    }
  }
  set ::scan_links {}
  set ::scan_heads {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "lib_pin_name == SI"] {
    if {[dict exists $heads [string map {\\ ""} [get_full_name $pin]]]} {
      lappend ::scan_heads $pin
    } else {
      lappend ::scan_links $pin
    }
  }
  if {[llength $::scan_links] == 0} {
    error "scan pins: no scan link found"
  }
}

# Scan links carry data in shift mode only, and their hold check is the
# same in both modes (one clock, one tree), so the functional repairs leave
# them to the shift-mode pass, with a margin of their own: at the functional
# margin every link of the routed lane took a buffer, 11,504 in all, where
# none missed hold at zero margin once removed. The chain heads are repaired
# once, on the routed layout: each stage before that added its own hold
# delay on its own estimate, and the engine's head ended 31 ps above the
# margin at FF and 11 ps short of setup at SS.
proc hold_out_scan {kinds} {
  scan_pins
  foreach kind $kinds {
    set pins [set ::scan_$kind]
    if {[llength $pins]} {
      set_false_path -hold -to $pins
    }
    puts "scan $kind: [llength $pins] held out of this hold repair"
  }
}

proc hold_in_scan {kinds} {
  foreach kind $kinds {
    set pins [set ::scan_$kind]
    if {[llength $pins]} {
      unset_path_exceptions -hold -to $pins
    }
  }
}
