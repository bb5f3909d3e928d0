source [file join [file dirname [info script]] layout.tcl]

set check pin_sides
if { [catch { read_layout } block] } {
  fail $check $block
}
set check "$check [$block getName]"

set points [die_points]
set corners [inner_corners $points]
if { [llength $points] != 6 || [llength $corners] != 1 } {
  fail $check "the die has [llength $points] corners and is not an L"
}

# edges of the L
set count [llength $points]
set xs {}
set ys {}
foreach point $points {
  lappend xs [lindex $point 0]
  lappend ys [lindex $point 1]
}
set west [tcl::mathfunc::min {*}$xs]
set south [tcl::mathfunc::min {*}$ys]
set corner [lindex $corners 0]
set edges {}
for { set i 0 } { $i < $count } { incr i } {
  lassign [lindex $points $i] x0 y0
  lassign [lindex $points [expr { ($i + 1) % $count }]] x1 y1
  set edge [list [expr { min($x0, $x1) }] [expr { min($y0, $y1) }] [expr { max($x0, $x1) }] [expr { max($y0, $y1) }]]
  if { $i == $corner || ($i + 1) % $count == $corner } {
    set side [expr { $x0 == $x1 ? "notch_west" : "notch_south" }]
  } elseif { $x0 == $x1 && $x0 == $west } {
    set side west
  } elseif { $y0 == $y1 && $y0 == $south } {
    set side south
  } else {
    continue
  }
  lappend edges $side $edge
}

# A pin is on an edge when one side of its shape lies on the edge's line,
# within the edge's span.
proc side_of { shape } {
  global edges
  lassign $shape sx0 sy0 sx1 sy1
  foreach {side edge} $edges {
    lassign $edge ex0 ey0 ex1 ey1
    if { $ex0 == $ex1 } {
      if { ([near $sx0 $ex0] || [near $sx1 $ex0]) && $sy0 >= $ey0 - 0.0005 && $sy1 <= $ey1 + 0.0005 } {
        return $side
      }
    } elseif { ([near $sy0 $ey0] || [near $sy1 $ey0]) && $sx0 >= $ex0 - 0.0005 && $sx1 <= $ex1 + 0.0005 } {
      return $side
    }
  }
  return elsewhere
}

set rules {
  seg_* {notch_west notch_south}
  ev_* south
  s_axi_* south
  tx_* west
}
set counts {}
set wrong {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set wanted ""
  foreach {pattern sides} $rules {
    if { [string match $pattern $name] } {
      set wanted $sides
      break
    }
  }
  if { $wanted == "" } {
    continue
  }
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      lappend shapes [box_microns $shape]
    }
  }
  if { [llength $shapes] == 0 } {
    lappend wrong "$name unplaced"
    continue
  }
  foreach shape $shapes {
    set side [side_of $shape]
    dict incr counts "$pattern $side"
    if { $side ni $wanted } {
      lappend wrong [format "%s %s at %.3f %.3f" $name $side {*}[lrange $shape 0 1]]
    }
  }
}

set missing {}
foreach {pattern sides} $rules {
  foreach side $sides {
    if { ![dict exists $counts "$pattern $side"] } {
      lappend missing "$pattern on $side"
    }
  }
}
set summary {}
foreach key [lsort [dict keys $counts]] {
  lappend summary "$key [dict get $counts $key]"
}
verdict [expr { [llength $wrong] == 0 && [llength $missing] == 0 }] $check \
  "[join $summary {, }], wanted seg_* on both notch edges, ev_* and s_axi_* south, tx_* west[expr { [llength $missing] ? ", none for [join $missing {, }]" : "" }][expr { [llength $wrong] ? ", [llength $wrong] misplaced: [join [lrange $wrong 0 5] {, }]" : "" }]"
