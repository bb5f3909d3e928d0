include = "signoff/response_checker.limits.toml"
design = "design.json"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "check_lane"
lef = "build/check_lane/abstract/check_lane.lef"
gds = "build/check_lane/pnr/results/asap7/check_lane/base/6_final.gds"
lib = { slow = "build/check_lane/abstract/check_lane_slow.lib", typical = "build/check_lane/abstract/check_lane_typical.lib", fast = "build/check_lane/abstract/check_lane_fast.lib" }

[[macro]]
name = "script_engine"
lef = "build/script_engine/abstract/script_engine.lef"
gds = "build/script_engine/pnr/results/asap7/script_engine/base/6_final.gds"
lib = { slow = "build/script_engine/abstract/script_engine_slow.lib", typical = "build/script_engine/abstract/script_engine_typical.lib", fast = "build/script_engine/abstract/script_engine_fast.lib" }

[files]
synth = "build/response_checker/synth/response_checker.v"
def = "build/response_checker/pnr/results/asap7/response_checker/base/6_final.def"
gds = "build/response_checker/pnr/results/asap7/response_checker/base/6_final.gds"

# scan flip-flops and chains are added in the layout, so the netlists compare
# in functional mode
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after the first global placement"

# the chain of the top's own flip-flops changes clock branch once
[[allow]]
what = "latch"
names = ["scan_lockup_1"]
reason = "lockup latch where the top's scan chain 1 changes between the core branch and the AXI clock gate's branch, inserted by the scan stitch"

# registers are word aligned, so the address's byte bits are not decoded
[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "every register is 32 bits wide and word aligned, so address bits 1:0 select no register"

# both resets enter through the reset synchronizers of u_reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset.u_core_sync.stage1"]
modes = ["func"]
reason = "asynchronous core reset input, taken by a two-stage synchronizer on clk, whose output alone resets the core"

[[crossing]]
scheme = "reset"
from = ["axi_rst_n"]
to = ["u_reset.u_axi_sync.stage1"]
modes = ["func"]
reason = "asynchronous AXI reset input, taken by a two-stage synchronizer on clk, whose output alone resets the AXI slave"

[[mode]]
name = "func"
sdc = ["constraints/response_checker_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/response_checker_shift.sdc"]

[power]
sources.VDD = [["M9", 28.900, 9.720], ["M9", 28.900, 15.120], ["M9", 28.900, 20.520], ["M9", 28.900, 96.120], ["M9", 28.900, 101.520], ["M9", 28.900, 106.920], ["M9", 28.900, 182.520], ["M9", 28.900, 187.920], ["M9", 28.900, 193.320], ["M9", 28.900, 268.920], ["M9", 28.900, 274.320], ["M9", 28.900, 279.720], ["M9", 28.900, 355.320], ["M9", 28.900, 360.720], ["M9", 28.900, 366.120], ["M9", 28.900, 441.720], ["M9", 28.900, 447.120], ["M9", 28.900, 452.520], ["M9", 28.900, 528.120], ["M9", 28.900, 533.520], ["M9", 28.900, 538.920], ["M9", 72.100, 52.920], ["M9", 72.100, 58.320], ["M9", 72.100, 63.720], ["M9", 72.100, 139.320], ["M9", 72.100, 144.720], ["M9", 72.100, 150.120], ["M9", 72.100, 225.720], ["M9", 72.100, 231.120], ["M9", 72.100, 236.520], ["M9", 72.100, 312.120], ["M9", 72.100, 317.520], ["M9", 72.100, 322.920], ["M9", 72.100, 398.520], ["M9", 72.100, 403.920], ["M9", 72.100, 409.320], ["M9", 72.100, 484.920], ["M9", 72.100, 490.320], ["M9", 72.100, 495.720], ["M9", 72.100, 571.320], ["M9", 72.100, 576.720], ["M9", 72.100, 582.120], ["M9", 115.300, 9.720], ["M9", 115.300, 15.120], ["M9", 115.300, 20.520], ["M9", 115.300, 96.120], ["M9", 115.300, 101.520], ["M9", 115.300, 106.920], ["M9", 115.300, 182.520], ["M9", 115.300, 187.920], ["M9", 115.300, 193.320], ["M9", 115.300, 268.920], ["M9", 115.300, 274.320], ["M9", 115.300, 279.720], ["M9", 115.300, 355.320], ["M9", 115.300, 360.720], ["M9", 115.300, 366.120], ["M9", 115.300, 441.720], ["M9", 115.300, 447.120], ["M9", 115.300, 452.520], ["M9", 115.300, 528.120], ["M9", 115.300, 533.520], ["M9", 115.300, 538.920], ["M9", 158.500, 52.920], ["M9", 158.500, 58.320], ["M9", 158.500, 63.720], ["M9", 158.500, 139.320], ["M9", 158.500, 144.720], ["M9", 158.500, 150.120], ["M9", 158.500, 225.720], ["M9", 158.500, 231.120], ["M9", 158.500, 236.520], ["M9", 158.500, 312.120], ["M9", 158.500, 317.520], ["M9", 158.500, 322.920], ["M9", 158.500, 398.520], ["M9", 158.500, 403.920], ["M9", 158.500, 409.320], ["M9", 158.500, 484.920], ["M9", 158.500, 490.320], ["M9", 158.500, 495.720], ["M9", 158.500, 571.320], ["M9", 158.500, 576.720], ["M9", 158.500, 582.120], ["M9", 201.700, 9.720], ["M9", 201.700, 15.120], ["M9", 201.700, 20.520], ["M9", 201.700, 96.120], ["M9", 201.700, 101.520], ["M9", 201.700, 106.920], ["M9", 201.700, 182.520], ["M9", 201.700, 187.920], ["M9", 201.700, 193.320], ["M9", 201.700, 268.920], ["M9", 201.700, 274.320], ["M9", 201.700, 279.720], ["M9", 244.900, 52.920], ["M9", 244.900, 58.320], ["M9", 244.900, 63.720], ["M9", 244.900, 139.320], ["M9", 244.900, 144.720], ["M9", 244.900, 150.120], ["M9", 244.900, 225.720], ["M9", 244.900, 231.120], ["M9", 244.900, 236.520], ["M9", 288.100, 9.720], ["M9", 288.100, 15.120], ["M9", 288.100, 20.520], ["M9", 288.100, 96.120], ["M9", 288.100, 101.520], ["M9", 288.100, 106.920], ["M9", 288.100, 182.520], ["M9", 288.100, 187.920], ["M9", 288.100, 193.320], ["M9", 288.100, 268.920], ["M9", 288.100, 274.320], ["M9", 288.100, 279.720], ["M9", 331.300, 52.920], ["M9", 331.300, 58.320], ["M9", 331.300, 63.720], ["M9", 331.300, 139.320], ["M9", 331.300, 144.720], ["M9", 331.300, 150.120], ["M9", 331.300, 225.720], ["M9", 331.300, 231.120], ["M9", 331.300, 236.520]]
sources.VSS = [["M9", 23.500, 52.920], ["M9", 23.500, 58.320], ["M9", 23.500, 63.720], ["M9", 23.500, 139.320], ["M9", 23.500, 144.720], ["M9", 23.500, 150.120], ["M9", 23.500, 225.720], ["M9", 23.500, 231.120], ["M9", 23.500, 236.520], ["M9", 23.500, 312.120], ["M9", 23.500, 317.520], ["M9", 23.500, 322.920], ["M9", 23.500, 398.520], ["M9", 23.500, 403.920], ["M9", 23.500, 409.320], ["M9", 23.500, 484.920], ["M9", 23.500, 490.320], ["M9", 23.500, 495.720], ["M9", 23.500, 571.320], ["M9", 23.500, 576.720], ["M9", 23.500, 582.120], ["M9", 66.700, 9.720], ["M9", 66.700, 15.120], ["M9", 66.700, 20.520], ["M9", 66.700, 96.120], ["M9", 66.700, 101.520], ["M9", 66.700, 106.920], ["M9", 66.700, 182.520], ["M9", 66.700, 187.920], ["M9", 66.700, 193.320], ["M9", 66.700, 268.920], ["M9", 66.700, 274.320], ["M9", 66.700, 279.720], ["M9", 66.700, 355.320], ["M9", 66.700, 360.720], ["M9", 66.700, 366.120], ["M9", 66.700, 441.720], ["M9", 66.700, 447.120], ["M9", 66.700, 452.520], ["M9", 66.700, 528.120], ["M9", 66.700, 533.520], ["M9", 66.700, 538.920], ["M9", 109.900, 52.920], ["M9", 109.900, 58.320], ["M9", 109.900, 63.720], ["M9", 109.900, 139.320], ["M9", 109.900, 144.720], ["M9", 109.900, 150.120], ["M9", 109.900, 225.720], ["M9", 109.900, 231.120], ["M9", 109.900, 236.520], ["M9", 109.900, 312.120], ["M9", 109.900, 317.520], ["M9", 109.900, 322.920], ["M9", 109.900, 398.520], ["M9", 109.900, 403.920], ["M9", 109.900, 409.320], ["M9", 109.900, 484.920], ["M9", 109.900, 490.320], ["M9", 109.900, 495.720], ["M9", 109.900, 571.320], ["M9", 109.900, 576.720], ["M9", 109.900, 582.120], ["M9", 153.100, 9.720], ["M9", 153.100, 15.120], ["M9", 153.100, 20.520], ["M9", 153.100, 96.120], ["M9", 153.100, 101.520], ["M9", 153.100, 106.920], ["M9", 153.100, 182.520], ["M9", 153.100, 187.920], ["M9", 153.100, 193.320], ["M9", 153.100, 268.920], ["M9", 153.100, 274.320], ["M9", 153.100, 279.720], ["M9", 153.100, 355.320], ["M9", 153.100, 360.720], ["M9", 153.100, 366.120], ["M9", 153.100, 441.720], ["M9", 153.100, 447.120], ["M9", 153.100, 452.520], ["M9", 153.100, 528.120], ["M9", 153.100, 533.520], ["M9", 153.100, 538.920], ["M9", 196.300, 52.920], ["M9", 196.300, 58.320], ["M9", 196.300, 63.720], ["M9", 196.300, 139.320], ["M9", 196.300, 144.720], ["M9", 196.300, 150.120], ["M9", 196.300, 225.720], ["M9", 196.300, 231.120], ["M9", 196.300, 236.520], ["M9", 239.500, 9.720], ["M9", 239.500, 15.120], ["M9", 239.500, 20.520], ["M9", 239.500, 96.120], ["M9", 239.500, 101.520], ["M9", 239.500, 106.920], ["M9", 239.500, 182.520], ["M9", 239.500, 187.920], ["M9", 239.500, 193.320], ["M9", 239.500, 268.920], ["M9", 239.500, 274.320], ["M9", 239.500, 279.720], ["M9", 282.700, 52.920], ["M9", 282.700, 58.320], ["M9", 282.700, 63.720], ["M9", 282.700, 139.320], ["M9", 282.700, 144.720], ["M9", 282.700, 150.120], ["M9", 282.700, 225.720], ["M9", 282.700, 231.120], ["M9", 282.700, 236.520], ["M9", 325.900, 9.720], ["M9", 325.900, 15.120], ["M9", 325.900, 20.520], ["M9", 325.900, 96.120], ["M9", 325.900, 101.520], ["M9", 325.900, 106.920], ["M9", 325.900, 182.520], ["M9", 325.900, 187.920], ["M9", 325.900, 193.320], ["M9", 325.900, 268.920], ["M9", 325.900, 274.320], ["M9", 325.900, 279.720]]
