# core clock
create_clock -name clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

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

# the context memories have one typical view, used at every corner
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set input_budget 800
set output_budget 800

# reset and context clear
set_input_delay {*}$outside -max $input_budget [get_ports rst]
set_input_delay {*}$outside -min 0 [get_ports rst]
set_output_delay {*}$outside -max $output_budget [get_ports clear_done]
set_output_delay {*}$outside -min 0 [get_ports clear_done]

# lane number, tied off in the top
set_input_delay {*}$outside -max $input_budget [get_ports {lane_id[*]}]
set_input_delay {*}$outside -min 0 [get_ports {lane_id[*]}]

# ingress beat from the spine register
set ingress [get_ports {in_valid in_data[*] in_side[*]}]
set_input_delay {*}$outside -max $input_budget $ingress
set_input_delay {*}$outside -min 0 $ingress

# ready to the top's spine register
set_output_delay {*}$outside -max $output_budget [get_ports in_ready]
set_output_delay {*}$outside -min 0 [get_ports in_ready]

# template request to the script engine
set request [get_ports {tpl_req_valid tpl_req_pos[*]}]
set_output_delay {*}$outside -max $output_budget $request
set_output_delay {*}$outside -min 0 $request

# template broadcast from the spine register
set broadcast [get_ports {tpl_valid tpl_lane[*] tpl_data[*] tpl_flags[*]}]
set_input_delay {*}$outside -max $input_budget $broadcast
set_input_delay {*}$outside -min 0 $broadcast

# verdict to the script engine
set verdict [get_ports {vrd_valid vrd_conn[*] vrd_step[*] vrd_result[*]}]
set_output_delay {*}$outside -max $output_budget $verdict
set_output_delay {*}$outside -min 0 $verdict
set_input_delay {*}$outside -max $input_budget [get_ports vrd_ready]
set_input_delay {*}$outside -min 0 [get_ports vrd_ready]

# next step from the script engine
set step [get_ports {step_valid step_conn[*] step_step[*] step_line[*] step_done}]
set_input_delay {*}$outside -max $input_budget $step
set_input_delay {*}$outside -min 0 $step

# events to the top
set events [get_ports {ev_valid ev_data[*]}]
set_output_delay {*}$outside -max $output_budget $events
set_output_delay {*}$outside -min 0 $events
set_input_delay {*}$outside -max $input_budget [get_ports ev_ready]
set_input_delay {*}$outside -min 0 [get_ports ev_ready]

# configuration bus
set config_request [get_ports {cfg_req_valid cfg_req_write cfg_req_addr[*] cfg_req_wdata[*]}]
set_input_delay {*}$outside -max $input_budget $config_request
set_input_delay {*}$outside -min 0 $config_request
set config_response [get_ports {cfg_rsp_valid cfg_rsp_error cfg_rsp_rdata[*]}]
set_output_delay {*}$outside -max $output_budget $config_response
set_output_delay {*}$outside -min 0 $config_response

# Scan chains, which run to the south edge across the top (Port budgets,
# Scan ports). In functional mode scan_in carries no data, since scan_en is
# low, but the ports keep a budget at the core clock instead of a false path:
# scan_out follows the last flip-flop of its chain in functional operation,
# so it is a live output, and the hold check at SI is the same as in shift
# mode. The worst functional paths are reported with and without them.
set scan_budget 941
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_in[*]}]

# The top drives scan_in through its own port buffers and wires, which
# arrive 20 ps or more after a partition's mean clock arrival at FF, so
# scan_in keeps 15 ps of its hold outside (Port budgets, Scan ports). With
# none, the chains' first flip-flops took hold delay at FF that the 941 ps
# setup budget could not pay at SS.
set scan_hold_budget 15
set_input_delay {*}$outside -min $scan_hold_budget [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
