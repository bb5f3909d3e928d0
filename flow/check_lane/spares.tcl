# Spare cells for late changes made in metal alone, such as the exact-case
# control of the header-name fold. Four groups sit around the middle of the
# comparator's placed cells. Every input but a clock is tied low
# through one tie cell a group, and the gates are dont_touch. The spare
# flip-flops are clocked and stay free, because the tree builder stops on a
# dont_touch register. They are left out of the scan chains.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set comparator_pattern *u_compar*
set xs {}
set ys {}
foreach inst [$block getInsts] {
  if { [string match $comparator_pattern [$inst getName]] } {
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
}
if { [llength $xs] < 100 } {
  error "spares: [llength $xs] cells match $comparator_pattern, so the comparator is not found"
}
set xs [lsort -integer $xs]
set ys [lsort -integer $ys]
set middle_x [lindex $xs [expr { [llength $xs] / 2 }]]
set middle_y [lindex $ys [expr { [llength $ys] / 2 }]]
set reach_x [expr { ([lindex $xs [expr { 3 * [llength $xs] / 4 }]] - [lindex $xs [expr { [llength $xs] / 4 }]]) / 2 }]
set reach_y [expr { ([lindex $ys [expr { 3 * [llength $ys] / 4 }]] - [lindex $ys [expr { [llength $ys] / 4 }]]) / 2 }]

set group_cells {
  NAND2x1 4  NOR2x1 4  INVx1 4  AND2x2 2  OR2x2 2  XOR2x1 2  XNOR2x1 2
  AOI22x1 2  OAI22x1 2  AO21x1 2  BUFx2 2  SDFHx1 2
}
set clock_net [[$block findBTerm clk] getNet]
if { $clock_net == "NULL" } {
  error "spares: the clk port has no net"
}

set group 0
foreach {dx dy} {-1 -1  1 -1  -1 1  1 1} {
  set x [expr { $middle_x + $dx * $reach_x }]
  set y [expr { $middle_y + $dy * $reach_y }]

  set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] "spare_${group}_tie"]
  set tie_net [odb::dbNet_create $block "spare_${group}_low"]
  [$tie findITerm L] connect $tie_net
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  $tie setDoNotTouch 1

  foreach {cell count} $group_cells {
    for { set i 0 } { $i < $count } { incr i } {
      set master [$db findMaster ${cell}_ASAP7_75t_L]
      set inst [odb::dbInst_create $block $master "spare_${group}_${cell}_$i"]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if { [$mterm getIoType] != "INPUT" } {
          continue
        }
        switch [$mterm getSigType] {
          CLOCK { $iterm connect $clock_net }
          SIGNAL { $iterm connect $tie_net }
        }
      }
      if { ![string match SDFH* $cell] } {
        $inst setDoNotTouch 1
      }
    }
  }
  $tie_net setDoNotTouch 1
  incr group
}

global_connect
puts "spares: $group groups around the comparator at ([expr { $middle_x / $dbu }], [expr { $middle_y / $dbu }]) um"
