include = "signoff/check_lane.limits.toml"
design = "build/eco/tree/check_lane_eco.json"

[[macro]]
name = "fakeram_256x128"

# the engine's memories, for the top-level bench
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_64x256"
model = ["build/eco/tree/tb/macros/fakeram7_64x256.sv"]

# the ECO's netlist from the patched RTL and its layout from the frozen one
[files]
synth = "build/eco/check_lane/synth/check_lane.v"
def = "build/eco/check_lane/pnr/results/asap7/check_lane/base/6_final.def"
gds = "build/eco/check_lane/pnr/results/asap7/check_lane/base/6_final.gds"

# No frozen cell is moved or removed and no register is added; ten offset and
# start registers take their SLVT twins, of the same footprint.
[frozen]
start = "build/check_lane/pnr/results/asap7/check_lane/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the late change enters the routed lane as an ECO; its outline, pins, pin order, ports, placement and clock tree stay as frozen"

# ECO targets, doc/eco.rst: 36 compare gates, the fold's cells and its input
# buffers; nothing of the frozen lane moved or removed, and only the offset
# and start registers resized
[[goal]]
figure = "cells_added"
max = 300

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 10

[[goal]]
figure = "nets_rerouted"
max = 450

# scan flip-flops and chains are added in the layout, so the netlists compare
# in functional mode
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after the first global placement"

# bits that the interface's formats leave reserved or spare
[[allow]]
what = "unread_input"
names = ["in_side[19]", "in_side[20]", "in_side[21]", "in_side[22]", "in_side[23]", "in_side[24]", "in_side[25]", "in_side[26]", "in_side[27]", "in_side[28]", "in_side[29]", "in_side[30]", "in_side[31]"]
reason = "bits 31:19 of the segment sideband are reserved and ignored"

[[allow]]
what = "unread_input"
names = ["tpl_flags[51]", "tpl_flags[52]", "tpl_flags[53]", "tpl_flags[54]", "tpl_flags[55]", "tpl_flags[56]", "tpl_flags[57]", "tpl_flags[58]", "tpl_flags[59]", "tpl_flags[60]", "tpl_flags[61]", "tpl_flags[62]", "tpl_flags[63]"]
reason = "bits 63:51 of the template flags word are spare"

# every lane register is a read-only counter; a write gets an error response
[[allow]]
what = "unread_input"
names = ["cfg_req_wdata"]
reason = "the lane's registers are read-only, so write data is never stored"

[[mode]]
name = "func"
sdc = ["constraints/check_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/check_lane_shift.sdc"]

# scan ports, which run to the south edge across the top, doc/budgets.rst
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.015, 0.941]
output_ns = [0.0, 0.941]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_out*"
modes = ["func"]
input_ns = [0.0, 0.941]
output_ns = [0.0, 0.941]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# partition ports, doc/budgets.rst
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.8]
output_ns = [0.0, 0.8]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.015, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0
