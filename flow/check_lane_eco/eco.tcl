foreach name {ECO_DATABASE ECO_EDITS ECO_RESULTS FLOW_SDC_FILE SHIFT_SDC_FILE RCX_RULES FILL_CELLS POST_DETAIL_ROUTE_TCL} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    error "eco: $name is not set"
  }
}
file mkdir $::env(ECO_RESULTS)
set results $::env(ECO_RESULTS)

# frozen database and both corners
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_DATABASE)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set ::eco_db [ord::get_db]
set ::eco_block [ord::get_db_block]
set units [$::eco_block getDbUnitsPerMicron]

proc microns { value } {
  return [format %.3f [expr { double($value) / $::units }]]
}

# timing of the frozen lane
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
      puts "eco timing $label $mode $corner: setup $setup ps, hold $hold ps"
    }
  }
  read_sdc $::env(FLOW_SDC_FILE)
  set_propagated_clock [all_clocks]
}
extracted_timing frozen

# frozen cells, their masters and places
set frozen_cells {}
foreach inst [$::eco_block getInsts] {
  if { [[$inst getMaster] getType] == "CORE_SPACER" } {
    continue
  }
  dict set frozen_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

# edits
remove_fillers
global_route -start_incremental
set ::eco_added {}
set ::eco_removed {}
set ::eco_touched [dict create]

proc eco_touch { net } {
  if { $net != "NULL" } {
    dict set ::eco_touched [$net getName] 1
  }
}

proc eco_instance { name } {
  set inst [$::eco_block findInst $name]
  if { $inst == "NULL" } {
    error "eco: no instance $name"
  }
  return $inst
}

proc eco_driven_net { instance pin } {
  set net [[[eco_instance $instance] findITerm $pin] getNet]
  if { $net == "NULL" } {
    error "eco: $instance/$pin drives no net"
  }
  return [$net getName]
}

proc eco_port_net { port } {
  set bterm [$::eco_block findBTerm $port]
  if { $bterm == "NULL" || [$bterm getNet] == "NULL" } {
    error "eco: no net on port $port"
  }
  return [[$bterm getNet] getName]
}

proc eco_add_cell { name master } {
  set cell [$::eco_db findMaster $master]
  if { $cell == "NULL" } {
    error "eco: no master $master"
  }
  odb::dbInst_create $::eco_block $cell $name
  lappend ::eco_added $name
}

proc eco_swap_master { instance master } {
  set cell [$::eco_db findMaster $master]
  if { $cell == "NULL" } {
    error "eco: no master $master"
  }
  set inst [eco_instance $instance]
  if { ![$inst swapMaster $cell] } {
    error "eco: $instance cannot take $master"
  }
}

proc eco_add_net { name } {
  odb::dbNet_create $::eco_block $name
}

proc eco_connect { instance pin net_name } {
  set iterm [[eco_instance $instance] findITerm $pin]
  if { $iterm == "NULL" } {
    error "eco: no pin $instance/$pin"
  }
  set net [$::eco_block findNet $net_name]
  if { $net == "NULL" } {
    error "eco: no net $net_name"
  }
  if { [$iterm getNet] != "NULL" } {
    eco_touch [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
  eco_touch $net
}

proc signal_pin { iterm } {
  return [expr { [$iterm getSigType] ni {POWER GROUND} }]
}

proc eco_remove_cell { instance } {
  set inst [eco_instance $instance]
  foreach iterm [$inst getITerms] {
    if { [signal_pin $iterm] && [$iterm getNet] != "NULL" } {
      set net [$iterm getNet]
      $iterm disconnect
      if { [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
        dict unset ::eco_touched [$net getName]
        odb::dbNet_destroy $net
      } else {
        eco_touch $net
      }
    }
  }
  lappend ::eco_removed [$inst getName]
  odb::dbInst_destroy $inst
}

source $::env(ECO_EDITS)
global_connect
puts "eco edits: [llength $::eco_added] cells added, [llength $::eco_removed] removed, [dict size $::eco_touched] nets with changed pins"

# new cells at the centroid of what they connect to
proc pin_point { iterm } {
  set inst [$iterm getInst]
  if { [lsearch -exact -sorted $::eco_added_sorted [$inst getName]] >= 0 } {
    if { ![dict exists $::eco_estimate [$inst getName]] } {
      return {}
    }
    return [dict get $::eco_estimate [$inst getName]]
  }
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc connected_points { inst } {
  set points {}
  foreach iterm [$inst getITerms] {
    if { ![signal_pin $iterm] || [$iterm getNet] == "NULL" } {
      continue
    }
    set net [$iterm getNet]
    foreach other [$net getITerms] {
      if { [$other getInst] == $inst } {
        continue
      }
      if { [$iterm isOutputSignal] != [$other isOutputSignal] } {
        set point [pin_point $other]
        if { $point != {} } {
          lappend points $point
        }
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend points [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
    }
  }
  return $points
}

set ::eco_added_sorted [lsort $::eco_added]
set ::eco_estimate [dict create]
for { set pass 0 } { $pass < 5 } { incr pass } {
  foreach name $::eco_added {
    set points [connected_points [$::eco_block findInst $name]]
    if { [llength $points] == 0 } {
      continue
    }
    set x 0
    set y 0
    foreach point $points {
      set x [expr { $x + [lindex $point 0] }]
      set y [expr { $y + [lindex $point 1] }]
    }
    dict set ::eco_estimate $name [list [expr { $x / [llength $points] }] [expr { $y / [llength $points] }]]
  }
}
set core [$::eco_block getCoreArea]
foreach name $::eco_added {
  set inst [$::eco_block findInst $name]
  set master [$inst getMaster]
  lassign [dict get $::eco_estimate $name] x y
  set x [expr { max([$core xMin], min([$core xMax] - [$master getWidth], int($x - [$master getWidth] / 2))) }]
  set y [expr { max([$core yMin], min([$core yMax] - [$master getHeight], int($y - [$master getHeight] / 2))) }]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  dict set ::eco_estimate $name [list $x $y]
}

# Every unchanged cell is locked while the new cells are legalized, so
# that only new cells move, and set placed again afterwards.
proc lock_frozen {} {
  set ::eco_locked {}
  foreach inst [$::eco_block getInsts] {
    if { [$inst getPlacementStatus] == "PLACED" && [lsearch -exact -sorted $::eco_added_sorted [$inst getName]] < 0 } {
      $inst setPlacementStatus LOCKED
      lappend ::eco_locked $inst
    }
  }
}

proc unlock_frozen {} {
  foreach inst $::eco_locked {
    $inst setPlacementStatus PLACED
  }
}

lock_frozen
detailed_placement
unlock_frozen

# new cells from centroid to row
set moves {}
set report [open $results/eco_moves.txt w]
foreach name $::eco_added {
  set inst [$::eco_block findInst $name]
  lassign [dict get $::eco_estimate $name] x y
  lassign [$inst getLocation] new_x new_y
  set distance [expr { (abs($new_x - $x) + abs($new_y - $y)) / double($units) }]
  lappend moves $distance
  puts $report "$name [[$inst getMaster] getName] [microns $new_x] [microns $new_y] [format %.3f $distance]"
}
close $report
set moves [lsort -real $moves]
puts "eco moves: [llength $moves] new cells, median [format %.2f [lindex $moves [expr { [llength $moves] / 2 }]]] um, largest [format %.2f [lindex $moves end]] um (Manhattan, centroid to row)"

# routing of the nets whose pins changed
proc destroy_wires { names } {
  foreach name $names {
    set net [$::eco_block findNet $name]
    if { $net != "NULL" && [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
destroy_wires [dict keys $::eco_touched]
global_route -end_incremental
set route_arguments [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1]

# An ECO route on a routed block can stop with DRT-1231 on nets that were
# not touched; their wires are destroyed too and the route runs again.
proc route_changed { arguments } {
  for { set attempt 1 } { $attempt <= 3 } { incr attempt } {
    if { ![catch { detailed_route {*}$arguments -output_drc $::env(ECO_RESULTS)/eco_route_drc.rpt } message] } {
      return
    }
    puts "eco route attempt $attempt: $message"
    set nets [regexp -all -inline {net ([^ ,]+)} $message]
    if { ![string match *DRT-1231* $message] || [llength $nets] == 0 } {
      error $message
    }
    set names {}
    foreach {match name} $nets {
      lappend names $name
    }
    destroy_wires $names
  }
  error "eco: detailed routing failed three times"
}
route_changed $route_arguments

# Timing repair on the changed paths: frozen cells and the nets whose pins
# did not change are dont_touch, and the cells stay locked, so the repair
# sizes and buffers the new logic alone. Without the nets, it padded 289
# unchanged paths that met hold narrowly.
set held {}
foreach inst [$::eco_block getInsts] {
  if { [lsearch -exact -sorted $::eco_added_sorted [$inst getName]] < 0 && [[$inst getMaster] getType] == "CORE" } {
    lappend held $inst
  }
}
foreach net [$::eco_block getNets] {
  if { ![dict exists $::eco_touched [$net getName]] && ![$net isSpecial] } {
    lappend held $net
  }
}
foreach object $held {
  $object setDoNotTouch true
}
lock_frozen
source $::env(POST_DETAIL_ROUTE_TCL)
unlock_frozen
foreach object $held {
  $object setDoNotTouch false
}

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
detailed_route -check_only -output_drc $results/eco_final_drc.rpt

# what changed
set added 0
set resized 0
set moved 0
set removed 0
dict for {name record} $frozen_cells {
  set inst [$::eco_block findInst $name]
  if { $inst == "NULL" } {
    incr removed
    continue
  }
  if { [[$inst getMaster] getName] != [lindex $record 0] } {
    incr resized
  }
  if { [$inst getLocation] != [lindex $record 1] } {
    incr moved
  }
}
foreach inst [$::eco_block getInsts] {
  if { [[$inst getMaster] getType] != "CORE_SPACER" && ![dict exists $frozen_cells [$inst getName]] } {
    incr added
  }
}
puts "eco cells: $added added, $removed removed, $resized resized, $moved of the frozen cells moved"
puts "eco nets rerouted: [dict size $::eco_touched] by the edits, the repair's own on top"
report_design_area
extracted_timing eco

# results
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $results/6_final.v
write_sdc $results/6_final.sdc
