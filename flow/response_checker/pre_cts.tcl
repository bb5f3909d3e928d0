# clock wires on M5 and M6, as the estimate assumes
set_routing_layers -clock M5-M6
set_wire_rc -clock -layer M5

# The tree builder clocks each partition's pin earlier by the insertion delay
# of its timing view. A view written with ideal clocks gives none, and a tree
# built on it would clock the partitions' registers about 300 ps late, so the
# tree stops on such a view.
source [file dirname [info script]]/clock_branches.tcl
foreach view [concat $::env(PARTITION_SLOW_LIBS) $::env(PARTITION_FAST_LIBS)] {
  set latency [view_insertion_delay $view]
  puts [format "clock: %s gives %.1f ps of insertion delay" [file tail $view] $latency]
  if { $latency <= 0 } {
    error "clock: $view has no insertion delay, so it was written with ideal clocks"
  }
}
