source [file join [file dirname [info script]] layout.tcl]

set check utilization
if { [catch { read_layout } block] } {
  fail $check $block
}
set name "[$block getName] [setting STAGE]"
if { [llength [$block getRows]] == 0 } {
  fail "$check $name" "the layout has no rows, so it has no core"
}
set core [box_microns [$block getCoreArea]]

# cells and blocks
set cell_area 0.0
set block_area 0.0
set block_boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [filler $master] } {
    continue
  }
  if { [$master isBlock] } {
    set box [box_microns [$inst getBBox]]
    lappend block_boxes $box
    set block_area [expr { $block_area + [box_area [intersection $box $core]] }]
  } else {
    set cell_area [expr { $cell_area + [master_area $master] }]
  }
}

# A partition counts its memories as used core, as its outline was sized.
# The top counts only its own cells, over the part of the L that no
# partition covers. Its rows start at the die's edge, so the L itself is
# taken as its core, because the rows' bounding box, which is all that a DEF
# gives, leaves out channels that hold no rows.
if { [info exists ::env(STARTING_UTILIZATION)] } {
  if { [catch { setting STARTING_UTILIZATION } start] || ![string is double -strict $start] } {
    fail "$check $name" "the starting utilization '$start' is no number"
  }
  set ceiling [expr { $start + 6 }]
  set core_area [box_area $core]
  set utilization [expr { 100.0 * ($cell_area + $block_area) / $core_area }]
  verdict [expr { $utilization >= $start && $utilization <= $ceiling }] "$check $name" \
    [format "%.1f%% of the core (%.1f um2 of cells and %.1f um2 of memories in %.1f um2), start %s%%, at most %s%% with the repair allowance" \
      $utilization $cell_area $block_area $core_area $start $ceiling]
} else {
  set points [die_points]
  if { [llength $points] != 6 || [llength [inner_corners $points]] != 1 } {
    fail "$check $name" "the die has [llength $points] corners and is not an L"
  }
  set die [box_microns [$block getDieArea]]
  set outline_area [area_inside $points $die]
  set block_area 0.0
  foreach box $block_boxes {
    set block_area [expr { $block_area + [box_area [intersection $box $die]] }]
  }
  set own_area [expr { $outline_area - $block_area }]
  if { $own_area <= 0 } {
    fail "$check $name" [format "the partitions cover the whole L (%.1f um2)" $outline_area]
  }
  set utilization [expr { 100.0 * $cell_area / $own_area }]
  verdict 1 "$check $name" \
    [format "%.1f%% (%.1f um2 of cells in %.1f um2, the L of %.1f um2 less %d partitions of %.1f um2), reported only, since the specification sets no utilization for the top" \
      $utilization $cell_area $own_area $outline_area [llength $block_boxes] $block_area]
}
