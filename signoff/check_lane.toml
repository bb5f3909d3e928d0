include = "signoff/check_lane.limits.toml"
design = "designs/check_lane.json"

[[macro]]
name = "fakeram_256x128"

# the engine's memories, for the top-level bench
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[files]
synth = "build/check_lane/synth/check_lane.v"
def = "build/check_lane/pnr/results/asap7/check_lane/base/6_final.def"
gds = "build/check_lane/pnr/results/asap7/check_lane/base/6_final.gds"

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

# only bit 0 of the write data is stored, in COMPARE_CONTROL
[[allow]]
what = "unread_input"
names = ["cfg_req_wdata[1]", "cfg_req_wdata[2]", "cfg_req_wdata[3]", "cfg_req_wdata[4]", "cfg_req_wdata[5]", "cfg_req_wdata[6]", "cfg_req_wdata[7]", "cfg_req_wdata[8]", "cfg_req_wdata[9]", "cfg_req_wdata[10]", "cfg_req_wdata[11]", "cfg_req_wdata[12]", "cfg_req_wdata[13]", "cfg_req_wdata[14]", "cfg_req_wdata[15]", "cfg_req_wdata[16]", "cfg_req_wdata[17]", "cfg_req_wdata[18]", "cfg_req_wdata[19]", "cfg_req_wdata[20]", "cfg_req_wdata[21]", "cfg_req_wdata[22]", "cfg_req_wdata[23]", "cfg_req_wdata[24]", "cfg_req_wdata[25]", "cfg_req_wdata[26]", "cfg_req_wdata[27]", "cfg_req_wdata[28]", "cfg_req_wdata[29]", "cfg_req_wdata[30]", "cfg_req_wdata[31]"]
reason = "bits 31:1 of COMPARE_CONTROL are reserved, and every other lane register is a read-only counter"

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
