# script engine, with a cell ceiling of twice its 18,000-cell estimate
kind = "block"
kit = "asap7"
cells = 36000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram7_64x256 = 1.2
macro_mw.fakeram_256x64 = 1.2

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# outline frozen at RTL freeze: 81.648 x 244.08 um
[[goal]]
figure = "die_area_um2"
max = 19929.0
