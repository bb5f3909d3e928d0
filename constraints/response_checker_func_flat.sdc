# core clock
create_clock -name clk -period 1176 [get_ports clk]

# the axi clock gate passes every second pulse of clk, so axi_clk has twice its period and is high for half a clk period
create_generated_clock -name axi_clk -source [get_ports clk] -edges {1 2 5} [get_pins u_axi_clock.u_axi_clock_gate.u_icg/GCLK]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# ideal until the tree is built
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# scan shift is off in functional mode
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the partitions' memories have one typical view, used at every corner
set memories [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets against the top's own registers
source [file join [file dirname [info script]] top_register_reference.tcl]
set core [top_register_reference clk]
set axi [top_register_reference axi_clk]

# segment ingress from the mac
set ingress [get_ports {seg_valid seg_data[*] seg_side[*]}]
set_input_delay {*}$core -max 530 $ingress
set_input_delay {*}$core -min 0 $ingress
set_output_delay {*}$core -max 530 [get_ports seg_ready]
set_output_delay {*}$core -min 0 [get_ports seg_ready]

# events to the host dma
set events [get_ports {ev_valid ev_data[*]}]
set_output_delay {*}$core -max 640 $events
set_output_delay {*}$core -min 0 $events
set_input_delay {*}$core -max 640 [get_ports ev_ready]
set_input_delay {*}$core -min 0 [get_ports ev_ready]

# transmit requests to the generator
set transmit [get_ports {tx_valid tx_data[*]}]
set_output_delay {*}$core -max 470 $transmit
set_output_delay {*}$core -min 0 $transmit
set_input_delay {*}$core -max 470 [get_ports tx_ready]
set_input_delay {*}$core -min 0 [get_ports tx_ready]

# axi4-lite slave on axi_clk
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$axi -max 1060 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max 1060 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs

# axi clock phase
set_output_delay {*}$core -max 588 [get_ports axi_clk_phase]
set_output_delay {*}$core -min 0 [get_ports axi_clk_phase]

# Scan chains, with a budget at the core clock in functional mode rather than
# a false path, for the reasons given in the partitions' constraints: scan_out
# is a live output in functional operation, and the hold check at SI is the
# same in both modes.
set_input_delay {*}$core -max 588 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 588 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# resets
set resets [get_ports {rst_n axi_rst_n}]
set_input_delay {*}$core 0 $resets

# the raw resets are asynchronous and reach only the first stage of their synchronizers, so they are bounded from the pin by one core period
set_max_delay 1176 -ignore_clock_latency -from $resets

# an asynchronous reset has no hold relation to clk
set_false_path -hold -from $resets
