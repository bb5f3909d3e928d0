# The top's own flip-flops form chains 0 and 1 on scan_in[1:0] and
# scan_out[1:0], stitched by location after the first global placement. The
# partitions' chains are joined to the other scan ports in the netlist and are
# only listed here. SDFH has only QN, so every stage inverts the shifted data.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr { 8 * $dbu }]
set axi_gate u_axi_clock.u_axi_clock_gate.u_icg
set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]
if { $lockup_master == "NULL" } {
  error "scan: DLLx1_ASAP7_75t_R is not loaded"
}

source [file dirname [info script]]/clock_branches.tcl

set flops(core) {}
set flops(axi) {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] == "NULL" } {
    lassign [$inst getLocation] x y
    lappend flops([clock_branch $inst $axi_gate]) [list [$inst getName] $x $y]
  }
}
set total [expr { [llength $flops(core)] + [llength $flops(axi)] }]
if { [llength $flops(core)] < $total / 2 || [llength $flops(axi)] == 0 } {
  error "scan: [llength $flops(core)] core and [llength $flops(axi)] axi flip-flops, expected most on the core clock"
}

# One closed tour of a set of registers: north through the western half in
# bands 8 um high, then back south through the eastern half, so that both ends
# of a chain can lie near its ports.
proc tour { flops band } {
  set sorted [lsort -integer -index 1 $flops]
  set half [expr { [llength $sorted] / 2 }]
  set order {}
  foreach part [list [lrange $sorted 0 [expr { $half - 1 }]] [lrange $sorted $half end]] northward {1 0} {
    set keyed {}
    foreach flop $part {
      lassign $flop name x y
      set row [expr { $y / $band }]
      lappend keyed [list [expr { $northward ? $row : -$row }] [expr { $row % 2 == 0 ? $x : -$x }] $name]
    }
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend order [lindex $entry 2]
    }
  }
  return $order
}

proc location { block name } {
  return [[$block findInst $name] getLocation]
}

proc port_location { port } {
  set box [[lindex [$port getBPins] 0] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc distance { from to } {
  return [expr { abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1]) }]
}

# the tour is cut after the register nearest to the target
proc cut_toward { block order target } {
  set nearest 0
  set best ""
  for { set i 0 } { $i < [llength $order] } { incr i } {
    set length [distance [location $block [lindex $order $i]] $target]
    if { $best == "" || $length < $best } {
      set best $length
      set nearest $i
    }
  }
  return [concat [lrange $order [expr { $nearest + 1 }] end] [lrange $order 0 $nearest]]
}

# A synchronizer's first stage (register stage1 of a sync_cell) drives only
# its second stage, so it never ends a chain.
proc away_from_synchronizer { order } {
  if { [regexp {(^|\.)stage1(\\?\[|\$)} [lindex $order end]] } {
    set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
  }
  return $order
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

# Each port gets a buffer of its own beside its pin, like the ports that the
# flow buffered before this step. The flow found the top's scan_in unread and
# its scan_out tied low, and left them bare.
set port_buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
proc port_buffer { block port master } {
  set inst [odb::dbInst_create $block $master "[regsub -all {[^A-Za-z0-9]+} [$port getName] _]_buffer"]
  lassign [port_location $port] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Chain 0 takes the northern half of the core branch's registers. Chain 1 takes
# the rest of them, then the AXI branch's registers next to its ports.
set core [lsort -integer -decreasing -index 2 $flops(core)]
set half [expr { $total / 2 }]
set segments(0) [list [lrange $core 0 [expr { $half - 1 }]]]
set segments(1) [list [lrange $core $half end] $flops(axi)]

set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
set lockups 0
foreach bit {0 1} {
  set scan_in [$block findBTerm "scan_in\[$bit\]"]
  set scan_out [$block findBTerm "scan_out\[$bit\]"]
  if { $scan_in == "NULL" || $scan_out == "NULL" } {
    error "scan: chain $bit has no scan_in or scan_out port"
  }

  # the segments are laid back from scan_out, each ending near the next one's start
  set target [port_location $scan_out]
  set order {}
  set lengths {}
  foreach segment [lreverse $segments($bit)] {
    set part [cut_toward $block [tour $segment $band] $target]
    set target [location $block [lindex $part 0]]
    set order [concat $part $order]
    set lengths [linsert $lengths 0 [llength $part]]
  }
  set order [away_from_synchronizer $order]

  # positions after which the clock branch changes
  set changes {}
  set position -1
  foreach length [lrange $lengths 0 end-1] {
    incr position $length
    lappend changes $position
  }

  set net [$scan_in getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block "scan_in\[$bit\]"]
    $scan_in connect $net
  }
  if { [llength [$net getITerms]] != 0 } {
    error "scan: scan_in\[$bit\] already has a load"
  }
  set buffer [port_buffer $block $scan_in $port_buffer_master]
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block "scan_in_${bit}_buffered"]
  [$buffer findITerm Y] connect $net

  # A lockup latch, open while its clock is low, follows the last register of
  # a branch. It holds that register's value for half a period, so the next
  # branch may be clocked up to that much later without a hold miss.
  set position 0
  foreach name $order {
    set inst [$block findInst $name]
    [$inst findITerm SI] connect $net
    set net [output_net $block $inst]
    if { $position in $changes } {
      set lockup [odb::dbInst_create $block $lockup_master scan_lockup_$bit]
      $lockup setLocation {*}[$inst getLocation]
      $lockup setPlacementStatus PLACED
      [$lockup findITerm CLK] connect [[$inst findITerm CLK] getNet]
      [$lockup findITerm D] connect $net
      set net [odb::dbNet_create $block "scan_lockup_${bit}_out"]
      [$lockup findITerm Q] connect $net
      puts "scan: chain $bit changes clock branch after $name, through [$lockup getName]"
      incr lockups
    }
    puts $chain_file "$bit $position $name"
    incr position
  }

  # the port leaves the tie cell's net, which may feed other tied pins
  set tied [$scan_out getNet]
  if { $tied != "NULL" } {
    set driver [net_driver $tied]
    if { $driver == "" || ![string match TIE* [[$driver getMaster] getName]] } {
      error "scan: scan_out\[$bit\] is driven by something other than a tie cell"
    }
    $scan_out disconnect
    # The tie net keeps the port's name, which a reader of the DEF takes for
    # the port itself, so that the tie cell and the chain would drive it both.
    if { [llength [$tied getITerms]] == 1 } {
      odb::dbInst_destroy $driver
    }
    if { [llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0 } {
      odb::dbNet_destroy $tied
    } else {
      $tied rename "scan_out_tie_$bit"
    }
  }
  set buffer [port_buffer $block $scan_out $port_buffer_master]
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block "scan_out_${bit}_port"]
  [$buffer findITerm Y] connect $net
  $scan_out connect $net
  puts "scan: chain $bit has [llength $order] flip-flops, from [lindex $order 0] to [lindex $order end]"
}

close $chain_file

# The partitions' chains run straight from the top's scan_in to its scan_out
# ports. Each line names the top's chain, the partition and its own chain, so
# that the shift simulation can take the order from the partition's list.
set partition_file [open $::env(RESULTS_DIR)/scan_partitions.txt w]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if { ![regexp {^scan_in\[([0-9]+)\]$} $pin -> partition_bit] } {
      continue
    }
    set net [$iterm getNet]
    for { set depth 0 } { $depth < 8 && $net != "NULL" && [llength [$net getBTerms]] == 0 } { incr depth } {
      set driver [net_driver $net]
      if { $driver == "" || ![string match BUF* [[$driver getMaster] getName]] } {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
    set ports [expr { $net == "NULL" ? {} : [$net getBTerms] }]
    if { [llength $ports] != 1 || ![regexp {^scan_in\[([0-9]+)\]$} [[lindex $ports 0] getName] -> top_bit] } {
      set found [expr { $net == "NULL" ? "no net" : "net [$net getName], driven by [net_driver $net]" }]
      error "scan: [$inst getName]/$pin is not joined to a top scan_in port through buffers ($found)"
    }
    puts $partition_file "$top_bit [$inst getName] [[$inst getMaster] getName] $partition_bit"
  }
}
close $partition_file
puts "scan: $total flip-flops in two chains, [llength $flops(axi)] of them on the AXI branch, $lockups lockup latches"

# the port buffers and lockup latches join the supplies
global_connect
