include = ["signoff/response_checker.limits.toml", "signoff/response_checker.common.toml"]
design = "design.json"

[[macro]]
name = "check_lane"
lef = "build/check_lane/abstract/check_lane.lef"
gds = "build/check_lane/pnr/results/asap7/check_lane/base/6_final.gds"
lib = { slow = "build/check_lane/abstract/check_lane_slow.lib", typical = "build/check_lane/abstract/check_lane_typical.lib", fast = "build/check_lane/abstract/check_lane_fast.lib" }

[files]
synth = "build/response_checker/synth/response_checker.v"
def = "build/response_checker/pnr/results/asap7/response_checker/base/6_final.def"
gds = "build/response_checker/pnr/results/asap7/response_checker/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/response_checker_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/response_checker_shift.sdc"]
