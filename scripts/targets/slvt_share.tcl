source [file join [file dirname [info script]] layout.tcl]

set check slvt_share
if { [catch { read_layout } block] } {
  fail $check $block
}
set check "$check [$block getName] [setting STAGE]"
set limit 35.0

# taps, fill and decap carry no logic and stay out of the count
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP} } {
    continue
  }
  incr cells
  if { [string match *_SL [$master getName]] } {
    incr slvt
  }
}
if { $cells == 0 } {
  fail $check "no standard cells"
}

set share [expr { 100.0 * $slvt / $cells }]
verdict [expr { $share <= $limit }] $check \
  [format "%d of %d cells are SLVT (%.1f%%), at most %.0f%%" $slvt $cells $share $limit]
