# shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# ideal until the tree is built
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# scan shift mode, in which every clock gate passes clk
set_case_analysis 1 [get_ports scan_en]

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

# scan chains and all other ports
set resets [get_ports {rst_n axi_rst_n}]
set inputs [delete_from_list [all_inputs -no_clocks] $resets]
set_input_delay {*}$core -max 4000 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 4000 [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]

# resets
set_input_delay {*}$core 0 $resets

# the raw resets are asynchronous and reach only the first stage of their synchronizers, so they are bounded from the pin by one core period
set_max_delay 1176 -ignore_clock_latency -from $resets

# an asynchronous reset has no hold relation to clk
set_false_path -hold -from $resets
