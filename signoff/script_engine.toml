include = "signoff/script_engine.limits.toml"
design = "designs/script_engine.json"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

# the lanes' memory, for the top-level bench
[[macro]]
name = "fakeram_256x128"

[files]
synth = "build/script_engine/synth/script_engine.v"
def = "build/script_engine/pnr/results/asap7/script_engine/base/6_final.def"
gds = "build/script_engine/pnr/results/asap7/script_engine/base/6_final.gds"

# scan flip-flops and chains are added in the layout, so the netlists compare
# in functional mode
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after the first global placement"

[[mode]]
name = "func"
sdc = ["constraints/script_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/script_engine_shift.sdc"]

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
