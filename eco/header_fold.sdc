# the fold logic sits between the lane's registers and its byte compare
create_clock -name clk -period 1176
set_input_delay 80 -clock clk [all_inputs]
set_output_delay 900 -clock clk [all_outputs]
