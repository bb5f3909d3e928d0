include = ["signoff/response_checker.limits.toml", "signoff/response_checker.common.toml"]
design = "build/metal_eco/tree/response_checker_metal_eco.json"

# the changed lane in all four places, through its own views
[[macro]]
name = "check_lane"
lef = "build/metal_eco/check_lane/abstract/check_lane.lef"
gds = "build/metal_eco/check_lane/pnr/results/asap7/check_lane/base/6_final.gds"
lib = { slow = "build/metal_eco/check_lane/abstract/check_lane_slow.lib", typical = "build/metal_eco/check_lane/abstract/check_lane_typical.lib", fast = "build/metal_eco/check_lane/abstract/check_lane_fast.lib" }

# the frozen top's layout, merged again with the changed lane
[files]
synth = "build/response_checker/synth/response_checker.v"
def = "build/metal_eco/response_checker/pnr/results/asap7/response_checker/base/6_final.def"
gds = "build/metal_eco/response_checker/pnr/results/asap7/response_checker/base/6_final.gds"

# The top's layout is the frozen DEF itself, copied by make, which the
# sign-off command does not take as its own start; the frozen routed netlist
# stands as the start, for ports and every cell and connection.
[frozen]
start = "build/response_checker/pnr/results/asap7/response_checker/base/6_final.v"
keep = ["ports", "netlist"]
reason = "the metal-only change enters the lanes alone; the top's ports, netlist and layout stay as frozen"

# the lanes take write data a cycle after the request, which the
# second file allows for
[[mode]]
name = "func"
sdc = ["constraints/response_checker_func.sdc", "constraints/response_checker_metal_eco.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/response_checker_shift.sdc"]
