include = ["signoff/response_checker.limits.toml", "signoff/response_checker.common.toml"]
design = "build/eco/tree/response_checker_eco.json"

# the changed lane in all four places, through its own views
[[macro]]
name = "check_lane"
lef = "build/eco/check_lane/abstract/check_lane.lef"
gds = "build/eco/check_lane/pnr/results/asap7/check_lane/base/6_final.gds"
lib = { slow = "build/eco/check_lane/abstract/check_lane_slow.lib", typical = "build/eco/check_lane/abstract/check_lane_typical.lib", fast = "build/eco/check_lane/abstract/check_lane_fast.lib" }

# the frozen top's layout, merged again with the changed lane
[files]
synth = "build/response_checker/synth/response_checker.v"
def = "build/eco/response_checker/pnr/results/asap7/response_checker/base/6_final.def"
gds = "build/eco/response_checker/pnr/results/asap7/response_checker/base/6_final.gds"

# The top's layout is the frozen DEF itself, copied by make, which the
# sign-off command does not take as its own start; the frozen routed netlist
# stands as the start, for ports and every cell and connection.
[frozen]
start = "build/response_checker/pnr/results/asap7/response_checker/base/6_final.v"
keep = ["ports", "netlist"]
reason = "the late change enters the lanes alone; the top's ports, netlist and layout stay as frozen"

[[mode]]
name = "func"
sdc = ["constraints/response_checker_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/response_checker_shift.sdc"]
