proc setting { name } {
  if { ![info exists ::env($name)] || [string trim $::env($name)] == "" } {
    error "$name is not set"
  }
  return $::env($name)
}

proc fail { check message } {
  puts "FAIL $check: $message"
  exit 1
}

proc verdict { ok check detail } {
  if { $ok } {
    puts "PASS $check: $detail"
  } else {
    fail $check $detail
  }
}

proc readable { file } {
  if { ![file isfile $file] || ![file readable $file] } {
    error "cannot read $file"
  }
  return $file
}

# The die's outline is taken from the DEF's own text, since not every
# reader hands the polygon's points to Tcl. The components read must be as
# many as the DEF declares.
proc read_layout {} {
  foreach lef [setting LEF_FILES] {
    read_lef [readable $lef]
  }
  set def [readable [setting DEF_FILE]]
  set units 0
  set outline ""
  set declared -1
  set channel [open $def]
  while { [gets $channel line] >= 0 } {
    regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $line -> units
    if { [regexp {^\s*DIEAREA\M} $line] } {
      set outline $line
      while { [string first ";" $outline] < 0 && [gets $channel line] >= 0 } {
        append outline " " $line
      }
    }
    if { [regexp {^\s*COMPONENTS\s+(\d+)\s*;} $line -> declared] } {
      break
    }
  }
  close $channel
  if { $units == 0 || $outline == "" } {
    error "$def gives no units or no die area"
  }
  set ::die_outline {}
  foreach {all x y} [regexp -all -inline {\(\s*(-?\d+)\s+(-?\d+)\s*\)} $outline] {
    lappend ::die_outline [list [expr { double($x) / $units }] [expr { double($y) / $units }]]
  }
  if { [llength $::die_outline] == 2 } {
    lassign $::die_outline low high
    set ::die_outline [list $low [list [lindex $low 0] [lindex $high 1]] $high [list [lindex $high 0] [lindex $low 1]]]
  }

  read_def $def
  set block [ord::get_db_block]
  if { $block == "NULL" } {
    error "$def holds no design"
  }
  set found [llength [$block getInsts]]
  if { $declared < 0 || $found != $declared } {
    error "$def declares [expr { $declared < 0 ? "no" : $declared }] components and $found were read"
  }
  return $block
}

proc microns { value } {
  return [expr { double($value) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

proc box_microns { box } {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc master_area { master } {
  return [expr { [microns [$master getWidth]] * [microns [$master getHeight]] }]
}

# fill and decap cells are CORE SPACER in the kit's LEF
proc filler { master } {
  return [expr { [$master getType] == "CORE_SPACER" }]
}

proc die_points {} {
  return $::die_outline
}

proc inside_polygon { points x y } {
  set inside 0
  set count [llength $points]
  for { set i 0 } { $i < $count } { incr i } {
    lassign [lindex $points $i] x0 y0
    lassign [lindex $points [expr { ($i + 1) % $count }]] x1 y1
    if { ($y0 > $y) != ($y1 > $y) } {
      if { $x < $x0 + ($y - $y0) * ($x1 - $x0) / ($y1 - $y0) } {
        set inside [expr { !$inside }]
      }
    }
  }
  return $inside
}

# Both shapes are rectilinear, so the grid of their own coordinates cuts them
# into cells that lie wholly inside or outside each.
proc area_inside { points box } {
  lassign $box bx0 by0 bx1 by1
  set xs [list $bx0 $bx1]
  set ys [list $by0 $by1]
  foreach point $points {
    lappend xs [lindex $point 0]
    lappend ys [lindex $point 1]
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  set area 0.0
  for { set i 0 } { $i < [llength $xs] - 1 } { incr i } {
    set x0 [lindex $xs $i]
    set x1 [lindex $xs $i+1]
    set x [expr { ($x0 + $x1) / 2 }]
    if { $x < $bx0 || $x > $bx1 } {
      continue
    }
    for { set j 0 } { $j < [llength $ys] - 1 } { incr j } {
      set y0 [lindex $ys $j]
      set y1 [lindex $ys $j+1]
      set y [expr { ($y0 + $y1) / 2 }]
      if { $y >= $by0 && $y <= $by1 && [inside_polygon $points $x $y] } {
        set area [expr { $area + ($x1 - $x0) * ($y1 - $y0) }]
      }
    }
  }
  return $area
}

proc box_area { box } {
  lassign $box x0 y0 x1 y1
  return [expr { max(0.0, $x1 - $x0) * max(0.0, $y1 - $y0) }]
}

proc intersection { first second } {
  lassign $first ax0 ay0 ax1 ay1
  lassign $second bx0 by0 bx1 by1
  return [list [expr { max($ax0, $bx0) }] [expr { max($ay0, $by0) }] [expr { min($ax1, $bx1) }] [expr { min($ay1, $by1) }]]
}

proc overlap { first second } {
  lassign [intersection $first $second] x0 y0 x1 y1
  return [expr { $x1 - $x0 > 0.0005 && $y1 - $y0 > 0.0005 }]
}

proc near { first second } {
  return [expr { abs($first - $second) < 0.0005 }]
}

# corners that turn against the outline's own sense, which the shoelace sum gives
proc inner_corners { points } {
  set count [llength $points]
  set sense 0.0
  for { set i 0 } { $i < $count } { incr i } {
    lassign [lindex $points $i] xa ya
    lassign [lindex $points [expr { ($i + 1) % $count }]] xb yb
    set sense [expr { $sense + $xa * $yb - $xb * $ya }]
  }
  set corners {}
  for { set i 0 } { $i < $count } { incr i } {
    lassign [lindex $points [expr { ($i + $count - 1) % $count }]] xa ya
    lassign [lindex $points $i] xb yb
    lassign [lindex $points [expr { ($i + 1) % $count }]] xc yc
    set turn [expr { ($xb - $xa) * ($yc - $yb) - ($yb - $ya) * ($xc - $xb) }]
    if { $turn * $sense < 0 } {
      lappend corners $i
    }
  }
  return $corners
}
