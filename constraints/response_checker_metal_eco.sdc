# lane write data, two cycles
# Each lane reads cfg_req_wdata[0] for COMPARE_CONTROL in the cycle after its
# cfg_req_valid. The bus loads cfg_req_wdata only when it starts a request,
# which it cannot do while a request is active, and active is set on the same
# edge as cfg_req_valid, so the bit is stable for two cycles, which a formal
# proof of the bus shows (tests/formal/config_bus_hold.sv, make
# wdata-hold-proof). Hold stays on the launch edge.
set lane_wdata [get_pins {u_lane_*/cfg_req_wdata[0]}]
set_multicycle_path 2 -setup -to $lane_wdata
set_multicycle_path 1 -hold -to $lane_wdata
