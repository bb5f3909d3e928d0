source [file join [file dirname [info script]] layout.tcl]

set check channels
if { [catch { read_layout } block] } {
  fail $check $block
}
set check "$check [$block getName]"
set limit 12.0

set partitions {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend partitions [$inst getName] [box_microns [$inst getBBox]]
  }
}
if { [llength $partitions] < 4 } {
  fail $check "[expr { [llength $partitions] / 2 }] partitions, too few to have a channel"
}

set rows {}
foreach row [$block getRows] {
  lappend rows [box_microns [$row getBBox]]
}

set points [die_points]
set count [llength $points]
set die_edges {}
for { set i 0 } { $i < $count } { incr i } {
  lassign [lindex $points $i] x0 y0
  lassign [lindex $points [expr { ($i + 1) % $count }]] x1 y1
  lappend die_edges [list [expr { min($x0, $x1) }] [expr { min($y0, $y1) }] [expr { max($x0, $x1) }] [expr { max($y0, $y1) }]]
}

# The gap between a partition's side and what it faces spans the part of
# that side which both share. It counts only where no other partition lies
# in it and it stays inside the die. A gap that holds rows is a region of
# the top, not a plain channel.
proc gap { name box facing_name facing } {
  global partitions rows points
  lassign $box ax0 ay0 ax1 ay1
  lassign $facing bx0 by0 bx1 by1
  set found {}
  if { min($ay1, $by1) - max($ay0, $by0) > 0.0005 } {
    set y0 [expr { max($ay0, $by0) }]
    set y1 [expr { min($ay1, $by1) }]
    if { $bx0 >= $ax1 - 0.0005 } {
      lappend found [list $ax1 $y0 $bx0 $y1] [expr { $bx0 - $ax1 }]
    } elseif { $bx1 <= $ax0 + 0.0005 } {
      lappend found [list $bx1 $y0 $ax0 $y1] [expr { $ax0 - $bx1 }]
    }
  }
  if { min($ax1, $bx1) - max($ax0, $bx0) > 0.0005 } {
    set x0 [expr { max($ax0, $bx0) }]
    set x1 [expr { min($ax1, $bx1) }]
    if { $by0 >= $ay1 - 0.0005 } {
      lappend found [list $x0 $ay1 $x1 $by0] [expr { $by0 - $ay1 }]
    } elseif { $by1 <= $ay0 + 0.0005 } {
      lappend found [list $x0 $by1 $x1 $ay0] [expr { $ay0 - $by1 }]
    }
  }
  set result {}
  foreach {space width} $found {
    if { $width < 0.0005 } {
      lappend result flush 0.0
      continue
    }
    set blocked 0
    foreach {other other_box} $partitions {
      if { $other != $name && $other != $facing_name && [overlap $space $other_box] } {
        set blocked 1
      }
    }
    if { $blocked || abs([area_inside $points $space] - [box_area $space]) > 0.001 } {
      continue
    }
    set kind channel
    foreach row $rows {
      if { [overlap $space $row] } {
        set kind region
        break
      }
    }
    lappend result $kind $width
  }
  return $result
}

set channels {}
set regions 0
set flush 0
set widest 0.0
set names [dict keys $partitions]
for { set i 0 } { $i < [llength $names] } { incr i } {
  set name [lindex $names $i]
  set box [dict get $partitions $name]
  set facing {}
  for { set j [expr { $i + 1 }] } { $j < [llength $names] } { incr j } {
    lappend facing [lindex $names $j] [dict get $partitions [lindex $names $j]]
  }
  foreach edge $die_edges {
    lappend facing "the die's edge" $edge
  }
  foreach {facing_name facing_box} $facing {
    foreach {kind width} [gap $name $box $facing_name $facing_box] {
      switch $kind {
        flush { incr flush }
        region { incr regions }
        channel {
          lappend channels [format "%s to %s %.3f" $name $facing_name $width]
          if { $width > $widest } {
            set widest $width
          }
        }
      }
    }
  }
}

set over {}
foreach channel $channels {
  if { [lindex $channel end] > $limit + 0.0005 } {
    lappend over $channel
  }
}
verdict [expr { [llength $over] == 0 }] $check \
  [format "%d plain channels, the widest %.3f um, at most %.0f um (%s)%s, %d gaps with rows are top regions, %d sides flush" \
    [llength $channels] $widest $limit [join $channels ", "] \
    [expr { [llength $over] ? ", over the limit: [join $over {, }]" : "" }] $regions $flush]
