# Two chains by location after the first global placement: the north half of
# the scan flip-flops on scan_in[0] to scan_out[0], the south half on bit 1.
# Each half is toured in columns 8 um wide, west through its lower part and
# back east through its upper part, so that the tour closes on itself at the
# spine edge. The tour is then cut next to the scan ports, which puts both
# ends of a chain near its ports: in functional mode scan_in and scan_out are
# timed against the port budgets too. SDFH has only QN, so every stage
# inverts the shifted data.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_right [[$block getDieArea] xMax]
set column_width [expr { 8 * $dbu }]

# spare flip-flops come with SI tied and stay out of the chains
set flops {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] == "NULL" } {
    lassign [$inst getLocation] x y
    lappend flops [list [$inst getName] $x $y]
  }
}
if { [llength $flops] < 4 } {
  error "scan: [llength $flops] scan flip-flops, too few for two chains"
}

proc halves { flops } {
  set flops [lsort -integer -index 2 $flops]
  set half [expr { [llength $flops] / 2 }]
  return [list [lrange $flops $half end] [lrange $flops 0 [expr { $half - 1 }]]]
}

# one closed tour of a set of flip-flops, as a list of names
proc tour { flops die_right column_width } {
  lassign [halves $flops] upper lower
  set order {}
  foreach part [list $lower $upper] outward {1 0} {
    set keyed {}
    foreach flop $part {
      lassign $flop name x y
      set column [expr { ($die_right - $x) / $column_width }]
      set down [expr { $column % 2 == 0 }]
      lappend keyed [list [expr { $outward ? $column : -$column }] [expr { $down ? -$y : $y }] $name]
    }
    set keyed [lsort -integer -index 1 $keyed]
    foreach entry [lsort -integer -index 0 $keyed] {
      lappend order [lindex $entry 2]
    }
  }
  return $order
}

proc distance_to { block name port } {
  lassign [[$block findInst $name] getLocation] x y
  set box [[lindex [$port getBPins] 0] getBBox]
  return [expr { abs($x - ([$box xMin] + [$box xMax]) / 2) + abs($y - ([$box yMin] + [$box yMax]) / 2) }]
}

proc output_net { block inst } {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block "[$inst getName]_scan_out"]
    $iterm connect $net
  }
  return $net
}

# the order of every chain, for the shift simulation
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]

# The chains split the flip-flops into a north and a south half, or, with
# SCAN_CHAIN_SPLIT = x, into an east and a west half, so that both halves
# reach the corner where the scan ports stand.
proc chain_halves { flops } {
  if { [info exists ::env(SCAN_CHAIN_SPLIT)] && $::env(SCAN_CHAIN_SPLIT) == "x" } {
    set flops [lsort -integer -index 1 $flops]
    set half [expr { [llength $flops] / 2 }]
    return [list [lrange $flops $half end] [lrange $flops 0 [expr { $half - 1 }]]]
  }
  return [halves $flops]
}

foreach part [chain_halves $flops] bit {0 1} {
  set order [tour $part $die_right $column_width]

  set scan_in [$block findBTerm "scan_in\[$bit\]"]
  set scan_out [$block findBTerm "scan_out\[$bit\]"]
  if { $scan_in == "NULL" || $scan_out == "NULL" } {
    error "scan: chain $bit has no scan_in or scan_out port"
  }

  # cut the tour after the flip-flop nearest to scan_out
  set nearest 0
  set best ""
  for { set i 0 } { $i < [llength $order] } { incr i } {
    set distance [distance_to $block [lindex $order $i] $scan_out]
    if { $best == "" || $distance < $best } {
      set best $distance
      set nearest $i
    }
  }
  set order [concat [lrange $order [expr { $nearest + 1 }] end] [lrange $order 0 $nearest]]

  # A synchronizer's first stage (register stage1 of a sync_cell) drives only
  # its second stage, so it never ends a chain.
  if { [regexp {(^|\.)stage1(\\?\[|\$)} [lindex $order end]] } {
    set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
  }

  set net [$scan_in getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block "scan_in\[$bit\]"]
    $scan_in connect $net
  }

  set position 0
  foreach name $order {
    set inst [$block findInst $name]
    [$inst findITerm SI] connect $net
    set net [output_net $block $inst]
    puts $chain_file "$bit $position $name"
    incr position
  }

  # the port was tied low in the netlist; a tie cell that fed only the port goes
  set old_net [$scan_out getNet]
  if { $old_net != "NULL" } {
    $scan_out disconnect
    set iterms [$old_net getITerms]
    if { [llength $iterms] == 1 } {
      set tie [[lindex $iterms 0] getInst]
      if { [string match TIE* [[$tie getMaster] getName]] } {
        odb::dbInst_destroy $tie
      }
    }
    # a constant net that still has loads loses the port's name, which the
    # netlist writer would otherwise merge with the port
    if { [llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0 } {
      odb::dbNet_destroy $old_net
    } else {
      $old_net rename "scan_out_tie_$bit"
    }
  }

  # a buffer of its own between the last flip-flop and the port, since that
  # flip-flop's output may also feed logic
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$bit"]
  [$buffer findITerm A] connect $net
  set port_net [odb::dbNet_create $block "scan_out_buffer_net_$bit"]
  [$buffer findITerm Y] connect $port_net
  $scan_out connect $port_net
  lassign [[$block findInst [lindex $order end]] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  puts "scan: chain $bit has [llength $order] flip-flops, from [lindex $order 0] to [lindex $order end]"
}
close $chain_file

# the port buffers are new cells: their supply pins join the grid's nets now,
# as every other cell's did when the grid was built
global_connect
