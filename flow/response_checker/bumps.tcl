source [file dirname [info script]]/outline.tcl

# Flip-chip bumps sit on a 43.2 um checkerboard over the L, VDD where the column
# and row numbers add up even. Each bump lands between a VDD and a VSS strap of
# M9, and its 16 um pad meets the M9 strap of its own net along the pad's
# whole height, which the sources give as strap-wide squares edge to edge.
# The notch belongs to the MAC and gets no bump. The pitch is derived in
# doc/floorplan.rst.
set bump_pitch 43.2
set pad 16.0
set supply 0.7

# The grid generator also makes pins of strap ends on the die's edge, down to
# the rails. The top is fed from above alone, so its supply pins are its M9
# straps.
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  set kept {}
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      if { [[$shape getTechLayer] getName] == "M9" } {
        lappend kept [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
    odb::dbBPin_destroy $bpin
  }
  set m9 [[[ord::get_db] getTech] findLayer M9]
  foreach box $kept {
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $m9 {*}$box
    $bpin setPlacementStatus FIRM
  }
}

# M9 strap centres of each net, from the grid just built
foreach net {VDD VSS} {
  set straps($net) {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if { [$wire isVia] || [[$wire getTechLayer] getName] != "M9" } {
        continue
      }
      lappend straps($net) [expr { ([$wire xMin] + [$wire xMax]) / 2.0 / $dbu }]
    }
  }
  set straps($net) [lsort -real -unique $straps($net)]
  if { [llength $straps($net)] == 0 } {
    error "bumps: $net has no M9 strap"
  }
}

# array centred on the box, its columns midway between a VDD and a VSS strap
set strap_pitch [expr { [lindex $straps(VDD) 1] - [lindex $straps(VDD) 0] }]
set column_phase [expr { ([lindex $straps(VDD) 0] + [lindex $straps(VSS) 0]) / 2.0 }]
set columns [expr { int(floor(($box_width - $pad) / $bump_pitch)) + 1 }]
set rows [expr { int(floor(($box_height - $pad) / $bump_pitch)) + 1 }]
set x0 [expr { ($box_width - ($columns - 1) * $bump_pitch) / 2.0 }]
set x0 [expr { $column_phase + round(($x0 - $column_phase) / $strap_pitch) * $strap_pitch }]
set y0 [expr { ($box_height - ($rows - 1) * $bump_pitch) / 2.0 }]

proc inside_outline { left bottom right top } {
  upvar a a b b box_width box_width box_height box_height
  if { $left < 0 || $bottom < 0 || $right > $box_width || $top > $box_height } {
    return 0
  }
  return [expr { !($right > $a && $top > $b) }]
}

set sources [open $::env(RESULTS_DIR)/bump_sources.toml w]
set count(VDD) 0
set count(VSS) 0
foreach net {VDD VSS} {
  set vsrc($net) [open $::env(RESULTS_DIR)/bumps_$net.csv w]
  set points($net) {}
}
for { set i 0 } { $i < $columns } { incr i } {
  for { set j 0 } { $j < $rows } { incr j } {
    set x [expr { $x0 + $i * $bump_pitch }]
    set y [expr { $y0 + $j * $bump_pitch }]
    set half [expr { $pad / 2 }]
    if { ![inside_outline [expr { $x - $half }] [expr { $y - $half }] [expr { $x + $half }] [expr { $y + $half }]] } {
      continue
    }
    set net [expr { ($i + $j) % 2 == 0 ? "VDD" : "VSS" }]
    incr count($net)
    puts $vsrc($net) [format "%.3f, %.3f, %.1f, %.2f" $x $y $pad $supply]
    foreach strap $straps($net) {
      if { abs($strap - $x) < $half } {
        foreach dy {-7.2 -5.6 -4.0 -2.4 -0.8 0.8 2.4 4.0 5.6 7.2} {
          lappend points($net) [format {["M9", %.3f, %.3f]} $strap [expr { $y + $dy }]]
        }
      }
    }
  }
}
foreach net {VDD VSS} {
  close $vsrc($net)
  puts $sources "sources.$net = \[[join $points($net) {, }]\]"
  puts "bumps: $count($net) $net bumps, [llength $points($net)] source points"
}
close $sources
