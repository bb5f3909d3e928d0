source [file dirname [info script]]/outline.tcl

# Top rows fill the top regions. The channels between partitions carry wires
# and the grid, and no cells, so they need no taps. Rows keep a halo from the
# partitions and from the notch, whose edges hold the ingress pins.
set site [[lindex [$block getRows] 0] getSite]
foreach row [$block getRows] {
  odb::dbRow_destroy $row
}

set site_width [expr { double([$site getWidth]) / $dbu }]
set row_height [expr { double([$site getHeight]) / $dbu }]

# keep-outs around the notch and the partitions
set keep_out [list [list [expr { $a - $row_halo }] [expr { $b - $row_halo }] $box_width $box_height]]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend keep_out [list [expr { [$box xMin] / double($dbu) - $row_halo }] [expr { [$box yMin] / double($dbu) - $row_halo }] \
      [expr { [$box xMax] / double($dbu) + $row_halo }] [expr { [$box yMax] / double($dbu) + $row_halo }]]
  }
}

# x spans of one row, from the regions that hold it, less the keep-outs
proc row_spans { bottom top } {
  upvar top_regions top_regions keep_out keep_out
  set spans {}
  foreach {name region} $top_regions {
    lassign $region x0 y0 x1 y1
    if { $bottom >= $y0 - 1e-6 && $top <= $y1 + 1e-6 } {
      lappend spans [list $x0 $x1]
    }
  }
  foreach box $keep_out {
    lassign $box x0 y0 x1 y1
    if { $bottom >= $y1 - 1e-6 || $top <= $y0 + 1e-6 } {
      continue
    }
    set cut {}
    foreach span $spans {
      lassign $span left right
      if { $left < $x0 } {
        lappend cut [list $left [expr { min($right, $x0) }]]
      }
      if { $right > $x1 } {
        lappend cut [list [expr { max($left, $x1) }] $right]
      }
    }
    set spans $cut
  }
  set merged {}
  foreach span [lsort -real -index 0 $spans] {
    lassign $span left right
    if { [llength $merged] > 0 && $left <= [lindex $merged end 1] + 1e-6 } {
      lset merged end 1 [expr { max($right, [lindex $merged end 1]) }]
    } else {
      lappend merged $span
    }
  }
  return $merged
}

# Rows alternate by their height above the die's origin, so that the rails of
# neighbouring spans line up. The first and last rows of the box are left out:
# their outer rail would lie on the die's edge, half outside it and out of
# reach of the straps, so cells on it were fed along the rail alone.
set rows 0
set sites_total 0
for { set index 1 } { ($index + 2) * $row_height <= $box_height + 1e-6 } { incr index } {
  set orient [expr { $index % 2 == 0 ? "R0" : "MX" }]
  set part 0
  foreach span [row_spans [expr { $index * $row_height }] [expr { ($index + 1) * $row_height }]] {
    lassign $span left right
    set x [expr { int(ceil($left / $site_width - 1e-6)) }]
    set sites [expr { int(floor($right / $site_width + 1e-6)) - $x }]
    odb::dbRow_create $block row_${index}_$part $site [expr { round($x * $site_width * $dbu) }] \
      [expr { round($index * $row_height * $dbu) }] $orient HORIZONTAL $sites [$site getWidth]
    incr part
    incr rows
    incr sites_total $sites
  }
}
puts [format "rows: %d rows, %.1f um2" $rows [expr { $sites_total * $site_width * $row_height }]]

# a tap every 25 um, checkerboarded, keeps every cell within 12.5 um of one
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME)
