# The top is placed but not routed, so its wires are estimated from the
# placement. The netlist and the estimate stand in for the top's sign-off
# outputs until it is routed.
foreach library $::env(FLAT_LIBERTY) {
  read_liberty $library
}
read_db $::env(FLAT_TOP_DATABASE)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

write_verilog $::env(FLAT_STAND_IN)/final.v
estimate_parasitics -placement -spef_file $::env(FLAT_STAND_IN)/estimate.spef
