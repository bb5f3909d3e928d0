set results $::env(ECO_RESULTS)
source [file dirname [info script]]/common.tcl

# A scratch session, from the edited DEF: every net but the changed ones is
# made special with its shapes as special wires, so that the router routes
# the changed nets around them and moves none. Only the changed nets' wiring
# is taken from here.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $results/edited.def
set block [ord::get_db_block]

# the constraints, so that the router weighs the changed nets by slack
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]

set changed [lsort [read_lines $results/changed_nets.txt]]
foreach name $changed {
  set net [$block findNet $name]
  if { $net == "NULL" || [$net getWire] != "NULL" } {
    error "metal eco: changed net $name is missing or still wired"
  }
}

# held nets
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getWire] == "NULL" } {
    continue
  }
  set wire [$net getWire]
  set special [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while { [$shapes next $shape] } {
    if { [$shape isVia] } {
      set via [$shape getTechVia]
      if { $via == "NULL" } {
        set via [$shape getVia]
      }
      set box [$via getBBox]
      odb::dbSBox_create $special $via [expr { [$shape xMin] - [$box xMin] }] [expr { [$shape yMin] - [$box yMin] }] NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "metal eco held nets: $held, changed nets: [llength $changed]"

# changed nets only, up to the routing top
set top $::env(ECO_ROUTING_TOP)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$top
global_route -verbose
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $top -verbose 1 \
  -output_drc $results/eco_route_drc.rpt
write_def $results/routed_changed.def
