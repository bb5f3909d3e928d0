set block [ord::get_db_block]

proc on_buffered_tree { net root } {
  for { set depth 0 } { $depth < 32 } { incr depth } {
    if { [$net getName] == $root } {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "" || ![string match BUF* [[$driver getMaster] getName]] } {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# A memory's 50 ps hold time on every input, with write data that comes
# straight from registers, cost five to seven hold buffers an input when the
# memory hung on a leaf net, whose arrival its 25 fF clock pin also delayed.
# Its input and output paths keep over 500 ps of setup slack, so each memory
# is clocked early instead, by a buffer of its own beside its clock pin. The
# buffer climbs from the leaf of the nearest register on the buffered tree,
# never a gated branch, until the memory leads that register by memory_lead
# at the slow corner.
set memory_lead 60
foreach {memory root} $::memory_clocks {
  set inst [$block findInst $memory]
  set clock_pin [$inst findITerm clk]
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance ""
  foreach flop [$block getInsts] {
    if { ![string match SDFH* [[$flop getMaster] getName]] } {
      continue
    }
    set leaf [[$flop findITerm CLK] getNet]
    lassign [$flop getLocation] x y
    set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
    if { ($best == "" || $distance < $best_distance) && [on_buffered_tree $leaf $root] } {
      set best $leaf
      set best_flop $flop
      set best_distance $distance
    }
  }
  if { $best == "" } {
    error "clock: no register on the tree of $root near $memory"
  }

  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] clkbuf_[regsub -all {[^A-Za-z0-9]+} $memory _]]
  $buffer setLocation [expr { int($pin_x) }] [expr { int($pin_y) }]
  $buffer setPlacementStatus PLACED
  $buffer setSourceType TIMING
  set memory_net [odb::dbNet_create $block [$buffer getName]_clk]
  $memory_net setSigType CLOCK
  [$buffer findITerm Y] connect $memory_net
  $clock_pin connect $memory_net

  set net $best
  while { 1 } {
    [$buffer findITerm A] connect $net
    estimate_parasitics -placement
    set register [get_property [get_pins [$best_flop getName]/CLK] arrival_max_rise]
    set lead [expr { $register - [get_property [get_pins $memory/clk] arrival_max_rise] }]
    if { $lead >= $memory_lead || [$net getName] == $root } {
      break
    }
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    set net [[$driver findITerm A] getNet]
  }
  puts [format "clock: %s on %s by %s, %.1f ps before %s" $memory [$net getName] [$buffer getName] $lead [$best_flop getName]]
}
global_connect
detailed_placement

# port budgets count from the built tree, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_wire_rc -clock -layer M5
estimate_parasitics -placement

source [file dirname [info script]]/scan_links.tcl
hold_out_scan {links heads}
repair_timing_helper
detailed_placement
hold_in_scan {links heads}

# Shift mode, with scan_en at 1, for the scan links alone. This pass sees
# no functional setup, so the chains' first flip-flops, whose SI pins the
# scan_in ports drive against a functional budget, are left out.
read_sdc $::env(SHIFT_SDC_FILE)
estimate_parasitics -placement
hold_out_scan heads
repair_timing -hold -hold_margin $::env(SCAN_HOLD_SLACK_MARGIN) -verbose
detailed_placement
hold_in_scan heads
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# the functional constraints go on to routing
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement
report_clock_latency
report_worst_slack -max
report_worst_slack -min
report_tns
