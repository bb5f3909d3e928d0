[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "script_engine"
lef = "build/script_engine/abstract/script_engine.lef"
gds = "build/script_engine/pnr/results/asap7/script_engine/base/6_final.gds"
lib = { slow = "build/script_engine/abstract/script_engine_slow.lib", typical = "build/script_engine/abstract/script_engine_typical.lib", fast = "build/script_engine/abstract/script_engine_fast.lib" }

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
reason = "asynchronous AXI reset input, taken by a two-stage synchronizer on axi_clk, whose output alone resets the AXI slave"

# bump sites, written by flow/response_checker/bumps.tcl into bump_sources.toml
# in the top's results folder and copied here; a new outline or pitch needs
# them copied again
[power]
sources.VDD = [["M9", 28.900, 7.920], ["M9", 28.900, 9.520], ["M9", 28.900, 11.120], ["M9", 28.900, 12.720], ["M9", 28.900, 14.320], ["M9", 28.900, 15.920], ["M9", 28.900, 17.520], ["M9", 28.900, 19.120], ["M9", 28.900, 20.720], ["M9", 28.900, 22.320], ["M9", 28.900, 94.320], ["M9", 28.900, 95.920], ["M9", 28.900, 97.520], ["M9", 28.900, 99.120], ["M9", 28.900, 100.720], ["M9", 28.900, 102.320], ["M9", 28.900, 103.920], ["M9", 28.900, 105.520], ["M9", 28.900, 107.120], ["M9", 28.900, 108.720], ["M9", 28.900, 180.720], ["M9", 28.900, 182.320], ["M9", 28.900, 183.920], ["M9", 28.900, 185.520], ["M9", 28.900, 187.120], ["M9", 28.900, 188.720], ["M9", 28.900, 190.320], ["M9", 28.900, 191.920], ["M9", 28.900, 193.520], ["M9", 28.900, 195.120], ["M9", 28.900, 267.120], ["M9", 28.900, 268.720], ["M9", 28.900, 270.320], ["M9", 28.900, 271.920], ["M9", 28.900, 273.520], ["M9", 28.900, 275.120], ["M9", 28.900, 276.720], ["M9", 28.900, 278.320], ["M9", 28.900, 279.920], ["M9", 28.900, 281.520], ["M9", 28.900, 353.520], ["M9", 28.900, 355.120], ["M9", 28.900, 356.720], ["M9", 28.900, 358.320], ["M9", 28.900, 359.920], ["M9", 28.900, 361.520], ["M9", 28.900, 363.120], ["M9", 28.900, 364.720], ["M9", 28.900, 366.320], ["M9", 28.900, 367.920], ["M9", 28.900, 439.920], ["M9", 28.900, 441.520], ["M9", 28.900, 443.120], ["M9", 28.900, 444.720], ["M9", 28.900, 446.320], ["M9", 28.900, 447.920], ["M9", 28.900, 449.520], ["M9", 28.900, 451.120], ["M9", 28.900, 452.720], ["M9", 28.900, 454.320], ["M9", 28.900, 526.320], ["M9", 28.900, 527.920], ["M9", 28.900, 529.520], ["M9", 28.900, 531.120], ["M9", 28.900, 532.720], ["M9", 28.900, 534.320], ["M9", 28.900, 535.920], ["M9", 28.900, 537.520], ["M9", 28.900, 539.120], ["M9", 28.900, 540.720], ["M9", 72.100, 51.120], ["M9", 72.100, 52.720], ["M9", 72.100, 54.320], ["M9", 72.100, 55.920], ["M9", 72.100, 57.520], ["M9", 72.100, 59.120], ["M9", 72.100, 60.720], ["M9", 72.100, 62.320], ["M9", 72.100, 63.920], ["M9", 72.100, 65.520], ["M9", 72.100, 137.520], ["M9", 72.100, 139.120], ["M9", 72.100, 140.720], ["M9", 72.100, 142.320], ["M9", 72.100, 143.920], ["M9", 72.100, 145.520], ["M9", 72.100, 147.120], ["M9", 72.100, 148.720], ["M9", 72.100, 150.320], ["M9", 72.100, 151.920], ["M9", 72.100, 223.920], ["M9", 72.100, 225.520], ["M9", 72.100, 227.120], ["M9", 72.100, 228.720], ["M9", 72.100, 230.320], ["M9", 72.100, 231.920], ["M9", 72.100, 233.520], ["M9", 72.100, 235.120], ["M9", 72.100, 236.720], ["M9", 72.100, 238.320], ["M9", 72.100, 310.320], ["M9", 72.100, 311.920], ["M9", 72.100, 313.520], ["M9", 72.100, 315.120], ["M9", 72.100, 316.720], ["M9", 72.100, 318.320], ["M9", 72.100, 319.920], ["M9", 72.100, 321.520], ["M9", 72.100, 323.120], ["M9", 72.100, 324.720], ["M9", 72.100, 396.720], ["M9", 72.100, 398.320], ["M9", 72.100, 399.920], ["M9", 72.100, 401.520], ["M9", 72.100, 403.120], ["M9", 72.100, 404.720], ["M9", 72.100, 406.320], ["M9", 72.100, 407.920], ["M9", 72.100, 409.520], ["M9", 72.100, 411.120], ["M9", 72.100, 483.120], ["M9", 72.100, 484.720], ["M9", 72.100, 486.320], ["M9", 72.100, 487.920], ["M9", 72.100, 489.520], ["M9", 72.100, 491.120], ["M9", 72.100, 492.720], ["M9", 72.100, 494.320], ["M9", 72.100, 495.920], ["M9", 72.100, 497.520], ["M9", 72.100, 569.520], ["M9", 72.100, 571.120], ["M9", 72.100, 572.720], ["M9", 72.100, 574.320], ["M9", 72.100, 575.920], ["M9", 72.100, 577.520], ["M9", 72.100, 579.120], ["M9", 72.100, 580.720], ["M9", 72.100, 582.320], ["M9", 72.100, 583.920], ["M9", 115.300, 7.920], ["M9", 115.300, 9.520], ["M9", 115.300, 11.120], ["M9", 115.300, 12.720], ["M9", 115.300, 14.320], ["M9", 115.300, 15.920], ["M9", 115.300, 17.520], ["M9", 115.300, 19.120], ["M9", 115.300, 20.720], ["M9", 115.300, 22.320], ["M9", 115.300, 94.320], ["M9", 115.300, 95.920], ["M9", 115.300, 97.520], ["M9", 115.300, 99.120], ["M9", 115.300, 100.720], ["M9", 115.300, 102.320], ["M9", 115.300, 103.920], ["M9", 115.300, 105.520], ["M9", 115.300, 107.120], ["M9", 115.300, 108.720], ["M9", 115.300, 180.720], ["M9", 115.300, 182.320], ["M9", 115.300, 183.920], ["M9", 115.300, 185.520], ["M9", 115.300, 187.120], ["M9", 115.300, 188.720], ["M9", 115.300, 190.320], ["M9", 115.300, 191.920], ["M9", 115.300, 193.520], ["M9", 115.300, 195.120], ["M9", 115.300, 267.120], ["M9", 115.300, 268.720], ["M9", 115.300, 270.320], ["M9", 115.300, 271.920], ["M9", 115.300, 273.520], ["M9", 115.300, 275.120], ["M9", 115.300, 276.720], ["M9", 115.300, 278.320], ["M9", 115.300, 279.920], ["M9", 115.300, 281.520], ["M9", 115.300, 353.520], ["M9", 115.300, 355.120], ["M9", 115.300, 356.720], ["M9", 115.300, 358.320], ["M9", 115.300, 359.920], ["M9", 115.300, 361.520], ["M9", 115.300, 363.120], ["M9", 115.300, 364.720], ["M9", 115.300, 366.320], ["M9", 115.300, 367.920], ["M9", 115.300, 439.920], ["M9", 115.300, 441.520], ["M9", 115.300, 443.120], ["M9", 115.300, 444.720], ["M9", 115.300, 446.320], ["M9", 115.300, 447.920], ["M9", 115.300, 449.520], ["M9", 115.300, 451.120], ["M9", 115.300, 452.720], ["M9", 115.300, 454.320], ["M9", 115.300, 526.320], ["M9", 115.300, 527.920], ["M9", 115.300, 529.520], ["M9", 115.300, 531.120], ["M9", 115.300, 532.720], ["M9", 115.300, 534.320], ["M9", 115.300, 535.920], ["M9", 115.300, 537.520], ["M9", 115.300, 539.120], ["M9", 115.300, 540.720], ["M9", 158.500, 51.120], ["M9", 158.500, 52.720], ["M9", 158.500, 54.320], ["M9", 158.500, 55.920], ["M9", 158.500, 57.520], ["M9", 158.500, 59.120], ["M9", 158.500, 60.720], ["M9", 158.500, 62.320], ["M9", 158.500, 63.920], ["M9", 158.500, 65.520], ["M9", 158.500, 137.520], ["M9", 158.500, 139.120], ["M9", 158.500, 140.720], ["M9", 158.500, 142.320], ["M9", 158.500, 143.920], ["M9", 158.500, 145.520], ["M9", 158.500, 147.120], ["M9", 158.500, 148.720], ["M9", 158.500, 150.320], ["M9", 158.500, 151.920], ["M9", 158.500, 223.920], ["M9", 158.500, 225.520], ["M9", 158.500, 227.120], ["M9", 158.500, 228.720], ["M9", 158.500, 230.320], ["M9", 158.500, 231.920], ["M9", 158.500, 233.520], ["M9", 158.500, 235.120], ["M9", 158.500, 236.720], ["M9", 158.500, 238.320], ["M9", 158.500, 310.320], ["M9", 158.500, 311.920], ["M9", 158.500, 313.520], ["M9", 158.500, 315.120], ["M9", 158.500, 316.720], ["M9", 158.500, 318.320], ["M9", 158.500, 319.920], ["M9", 158.500, 321.520], ["M9", 158.500, 323.120], ["M9", 158.500, 324.720], ["M9", 158.500, 396.720], ["M9", 158.500, 398.320], ["M9", 158.500, 399.920], ["M9", 158.500, 401.520], ["M9", 158.500, 403.120], ["M9", 158.500, 404.720], ["M9", 158.500, 406.320], ["M9", 158.500, 407.920], ["M9", 158.500, 409.520], ["M9", 158.500, 411.120], ["M9", 158.500, 483.120], ["M9", 158.500, 484.720], ["M9", 158.500, 486.320], ["M9", 158.500, 487.920], ["M9", 158.500, 489.520], ["M9", 158.500, 491.120], ["M9", 158.500, 492.720], ["M9", 158.500, 494.320], ["M9", 158.500, 495.920], ["M9", 158.500, 497.520], ["M9", 158.500, 569.520], ["M9", 158.500, 571.120], ["M9", 158.500, 572.720], ["M9", 158.500, 574.320], ["M9", 158.500, 575.920], ["M9", 158.500, 577.520], ["M9", 158.500, 579.120], ["M9", 158.500, 580.720], ["M9", 158.500, 582.320], ["M9", 158.500, 583.920], ["M9", 201.700, 7.920], ["M9", 201.700, 9.520], ["M9", 201.700, 11.120], ["M9", 201.700, 12.720], ["M9", 201.700, 14.320], ["M9", 201.700, 15.920], ["M9", 201.700, 17.520], ["M9", 201.700, 19.120], ["M9", 201.700, 20.720], ["M9", 201.700, 22.320], ["M9", 201.700, 94.320], ["M9", 201.700, 95.920], ["M9", 201.700, 97.520], ["M9", 201.700, 99.120], ["M9", 201.700, 100.720], ["M9", 201.700, 102.320], ["M9", 201.700, 103.920], ["M9", 201.700, 105.520], ["M9", 201.700, 107.120], ["M9", 201.700, 108.720], ["M9", 201.700, 180.720], ["M9", 201.700, 182.320], ["M9", 201.700, 183.920], ["M9", 201.700, 185.520], ["M9", 201.700, 187.120], ["M9", 201.700, 188.720], ["M9", 201.700, 190.320], ["M9", 201.700, 191.920], ["M9", 201.700, 193.520], ["M9", 201.700, 195.120], ["M9", 201.700, 267.120], ["M9", 201.700, 268.720], ["M9", 201.700, 270.320], ["M9", 201.700, 271.920], ["M9", 201.700, 273.520], ["M9", 201.700, 275.120], ["M9", 201.700, 276.720], ["M9", 201.700, 278.320], ["M9", 201.700, 279.920], ["M9", 201.700, 281.520], ["M9", 244.900, 51.120], ["M9", 244.900, 52.720], ["M9", 244.900, 54.320], ["M9", 244.900, 55.920], ["M9", 244.900, 57.520], ["M9", 244.900, 59.120], ["M9", 244.900, 60.720], ["M9", 244.900, 62.320], ["M9", 244.900, 63.920], ["M9", 244.900, 65.520], ["M9", 244.900, 137.520], ["M9", 244.900, 139.120], ["M9", 244.900, 140.720], ["M9", 244.900, 142.320], ["M9", 244.900, 143.920], ["M9", 244.900, 145.520], ["M9", 244.900, 147.120], ["M9", 244.900, 148.720], ["M9", 244.900, 150.320], ["M9", 244.900, 151.920], ["M9", 244.900, 223.920], ["M9", 244.900, 225.520], ["M9", 244.900, 227.120], ["M9", 244.900, 228.720], ["M9", 244.900, 230.320], ["M9", 244.900, 231.920], ["M9", 244.900, 233.520], ["M9", 244.900, 235.120], ["M9", 244.900, 236.720], ["M9", 244.900, 238.320], ["M9", 288.100, 7.920], ["M9", 288.100, 9.520], ["M9", 288.100, 11.120], ["M9", 288.100, 12.720], ["M9", 288.100, 14.320], ["M9", 288.100, 15.920], ["M9", 288.100, 17.520], ["M9", 288.100, 19.120], ["M9", 288.100, 20.720], ["M9", 288.100, 22.320], ["M9", 288.100, 94.320], ["M9", 288.100, 95.920], ["M9", 288.100, 97.520], ["M9", 288.100, 99.120], ["M9", 288.100, 100.720], ["M9", 288.100, 102.320], ["M9", 288.100, 103.920], ["M9", 288.100, 105.520], ["M9", 288.100, 107.120], ["M9", 288.100, 108.720], ["M9", 288.100, 180.720], ["M9", 288.100, 182.320], ["M9", 288.100, 183.920], ["M9", 288.100, 185.520], ["M9", 288.100, 187.120], ["M9", 288.100, 188.720], ["M9", 288.100, 190.320], ["M9", 288.100, 191.920], ["M9", 288.100, 193.520], ["M9", 288.100, 195.120], ["M9", 288.100, 267.120], ["M9", 288.100, 268.720], ["M9", 288.100, 270.320], ["M9", 288.100, 271.920], ["M9", 288.100, 273.520], ["M9", 288.100, 275.120], ["M9", 288.100, 276.720], ["M9", 288.100, 278.320], ["M9", 288.100, 279.920], ["M9", 288.100, 281.520], ["M9", 331.300, 51.120], ["M9", 331.300, 52.720], ["M9", 331.300, 54.320], ["M9", 331.300, 55.920], ["M9", 331.300, 57.520], ["M9", 331.300, 59.120], ["M9", 331.300, 60.720], ["M9", 331.300, 62.320], ["M9", 331.300, 63.920], ["M9", 331.300, 65.520], ["M9", 331.300, 137.520], ["M9", 331.300, 139.120], ["M9", 331.300, 140.720], ["M9", 331.300, 142.320], ["M9", 331.300, 143.920], ["M9", 331.300, 145.520], ["M9", 331.300, 147.120], ["M9", 331.300, 148.720], ["M9", 331.300, 150.320], ["M9", 331.300, 151.920], ["M9", 331.300, 223.920], ["M9", 331.300, 225.520], ["M9", 331.300, 227.120], ["M9", 331.300, 228.720], ["M9", 331.300, 230.320], ["M9", 331.300, 231.920], ["M9", 331.300, 233.520], ["M9", 331.300, 235.120], ["M9", 331.300, 236.720], ["M9", 331.300, 238.320]]
sources.VSS = [["M9", 23.500, 51.120], ["M9", 23.500, 52.720], ["M9", 23.500, 54.320], ["M9", 23.500, 55.920], ["M9", 23.500, 57.520], ["M9", 23.500, 59.120], ["M9", 23.500, 60.720], ["M9", 23.500, 62.320], ["M9", 23.500, 63.920], ["M9", 23.500, 65.520], ["M9", 23.500, 137.520], ["M9", 23.500, 139.120], ["M9", 23.500, 140.720], ["M9", 23.500, 142.320], ["M9", 23.500, 143.920], ["M9", 23.500, 145.520], ["M9", 23.500, 147.120], ["M9", 23.500, 148.720], ["M9", 23.500, 150.320], ["M9", 23.500, 151.920], ["M9", 23.500, 223.920], ["M9", 23.500, 225.520], ["M9", 23.500, 227.120], ["M9", 23.500, 228.720], ["M9", 23.500, 230.320], ["M9", 23.500, 231.920], ["M9", 23.500, 233.520], ["M9", 23.500, 235.120], ["M9", 23.500, 236.720], ["M9", 23.500, 238.320], ["M9", 23.500, 310.320], ["M9", 23.500, 311.920], ["M9", 23.500, 313.520], ["M9", 23.500, 315.120], ["M9", 23.500, 316.720], ["M9", 23.500, 318.320], ["M9", 23.500, 319.920], ["M9", 23.500, 321.520], ["M9", 23.500, 323.120], ["M9", 23.500, 324.720], ["M9", 23.500, 396.720], ["M9", 23.500, 398.320], ["M9", 23.500, 399.920], ["M9", 23.500, 401.520], ["M9", 23.500, 403.120], ["M9", 23.500, 404.720], ["M9", 23.500, 406.320], ["M9", 23.500, 407.920], ["M9", 23.500, 409.520], ["M9", 23.500, 411.120], ["M9", 23.500, 483.120], ["M9", 23.500, 484.720], ["M9", 23.500, 486.320], ["M9", 23.500, 487.920], ["M9", 23.500, 489.520], ["M9", 23.500, 491.120], ["M9", 23.500, 492.720], ["M9", 23.500, 494.320], ["M9", 23.500, 495.920], ["M9", 23.500, 497.520], ["M9", 23.500, 569.520], ["M9", 23.500, 571.120], ["M9", 23.500, 572.720], ["M9", 23.500, 574.320], ["M9", 23.500, 575.920], ["M9", 23.500, 577.520], ["M9", 23.500, 579.120], ["M9", 23.500, 580.720], ["M9", 23.500, 582.320], ["M9", 23.500, 583.920], ["M9", 66.700, 7.920], ["M9", 66.700, 9.520], ["M9", 66.700, 11.120], ["M9", 66.700, 12.720], ["M9", 66.700, 14.320], ["M9", 66.700, 15.920], ["M9", 66.700, 17.520], ["M9", 66.700, 19.120], ["M9", 66.700, 20.720], ["M9", 66.700, 22.320], ["M9", 66.700, 94.320], ["M9", 66.700, 95.920], ["M9", 66.700, 97.520], ["M9", 66.700, 99.120], ["M9", 66.700, 100.720], ["M9", 66.700, 102.320], ["M9", 66.700, 103.920], ["M9", 66.700, 105.520], ["M9", 66.700, 107.120], ["M9", 66.700, 108.720], ["M9", 66.700, 180.720], ["M9", 66.700, 182.320], ["M9", 66.700, 183.920], ["M9", 66.700, 185.520], ["M9", 66.700, 187.120], ["M9", 66.700, 188.720], ["M9", 66.700, 190.320], ["M9", 66.700, 191.920], ["M9", 66.700, 193.520], ["M9", 66.700, 195.120], ["M9", 66.700, 267.120], ["M9", 66.700, 268.720], ["M9", 66.700, 270.320], ["M9", 66.700, 271.920], ["M9", 66.700, 273.520], ["M9", 66.700, 275.120], ["M9", 66.700, 276.720], ["M9", 66.700, 278.320], ["M9", 66.700, 279.920], ["M9", 66.700, 281.520], ["M9", 66.700, 353.520], ["M9", 66.700, 355.120], ["M9", 66.700, 356.720], ["M9", 66.700, 358.320], ["M9", 66.700, 359.920], ["M9", 66.700, 361.520], ["M9", 66.700, 363.120], ["M9", 66.700, 364.720], ["M9", 66.700, 366.320], ["M9", 66.700, 367.920], ["M9", 66.700, 439.920], ["M9", 66.700, 441.520], ["M9", 66.700, 443.120], ["M9", 66.700, 444.720], ["M9", 66.700, 446.320], ["M9", 66.700, 447.920], ["M9", 66.700, 449.520], ["M9", 66.700, 451.120], ["M9", 66.700, 452.720], ["M9", 66.700, 454.320], ["M9", 66.700, 526.320], ["M9", 66.700, 527.920], ["M9", 66.700, 529.520], ["M9", 66.700, 531.120], ["M9", 66.700, 532.720], ["M9", 66.700, 534.320], ["M9", 66.700, 535.920], ["M9", 66.700, 537.520], ["M9", 66.700, 539.120], ["M9", 66.700, 540.720], ["M9", 109.900, 51.120], ["M9", 109.900, 52.720], ["M9", 109.900, 54.320], ["M9", 109.900, 55.920], ["M9", 109.900, 57.520], ["M9", 109.900, 59.120], ["M9", 109.900, 60.720], ["M9", 109.900, 62.320], ["M9", 109.900, 63.920], ["M9", 109.900, 65.520], ["M9", 109.900, 137.520], ["M9", 109.900, 139.120], ["M9", 109.900, 140.720], ["M9", 109.900, 142.320], ["M9", 109.900, 143.920], ["M9", 109.900, 145.520], ["M9", 109.900, 147.120], ["M9", 109.900, 148.720], ["M9", 109.900, 150.320], ["M9", 109.900, 151.920], ["M9", 109.900, 223.920], ["M9", 109.900, 225.520], ["M9", 109.900, 227.120], ["M9", 109.900, 228.720], ["M9", 109.900, 230.320], ["M9", 109.900, 231.920], ["M9", 109.900, 233.520], ["M9", 109.900, 235.120], ["M9", 109.900, 236.720], ["M9", 109.900, 238.320], ["M9", 109.900, 310.320], ["M9", 109.900, 311.920], ["M9", 109.900, 313.520], ["M9", 109.900, 315.120], ["M9", 109.900, 316.720], ["M9", 109.900, 318.320], ["M9", 109.900, 319.920], ["M9", 109.900, 321.520], ["M9", 109.900, 323.120], ["M9", 109.900, 324.720], ["M9", 109.900, 396.720], ["M9", 109.900, 398.320], ["M9", 109.900, 399.920], ["M9", 109.900, 401.520], ["M9", 109.900, 403.120], ["M9", 109.900, 404.720], ["M9", 109.900, 406.320], ["M9", 109.900, 407.920], ["M9", 109.900, 409.520], ["M9", 109.900, 411.120], ["M9", 109.900, 483.120], ["M9", 109.900, 484.720], ["M9", 109.900, 486.320], ["M9", 109.900, 487.920], ["M9", 109.900, 489.520], ["M9", 109.900, 491.120], ["M9", 109.900, 492.720], ["M9", 109.900, 494.320], ["M9", 109.900, 495.920], ["M9", 109.900, 497.520], ["M9", 109.900, 569.520], ["M9", 109.900, 571.120], ["M9", 109.900, 572.720], ["M9", 109.900, 574.320], ["M9", 109.900, 575.920], ["M9", 109.900, 577.520], ["M9", 109.900, 579.120], ["M9", 109.900, 580.720], ["M9", 109.900, 582.320], ["M9", 109.900, 583.920], ["M9", 153.100, 7.920], ["M9", 153.100, 9.520], ["M9", 153.100, 11.120], ["M9", 153.100, 12.720], ["M9", 153.100, 14.320], ["M9", 153.100, 15.920], ["M9", 153.100, 17.520], ["M9", 153.100, 19.120], ["M9", 153.100, 20.720], ["M9", 153.100, 22.320], ["M9", 153.100, 94.320], ["M9", 153.100, 95.920], ["M9", 153.100, 97.520], ["M9", 153.100, 99.120], ["M9", 153.100, 100.720], ["M9", 153.100, 102.320], ["M9", 153.100, 103.920], ["M9", 153.100, 105.520], ["M9", 153.100, 107.120], ["M9", 153.100, 108.720], ["M9", 153.100, 180.720], ["M9", 153.100, 182.320], ["M9", 153.100, 183.920], ["M9", 153.100, 185.520], ["M9", 153.100, 187.120], ["M9", 153.100, 188.720], ["M9", 153.100, 190.320], ["M9", 153.100, 191.920], ["M9", 153.100, 193.520], ["M9", 153.100, 195.120], ["M9", 153.100, 267.120], ["M9", 153.100, 268.720], ["M9", 153.100, 270.320], ["M9", 153.100, 271.920], ["M9", 153.100, 273.520], ["M9", 153.100, 275.120], ["M9", 153.100, 276.720], ["M9", 153.100, 278.320], ["M9", 153.100, 279.920], ["M9", 153.100, 281.520], ["M9", 153.100, 353.520], ["M9", 153.100, 355.120], ["M9", 153.100, 356.720], ["M9", 153.100, 358.320], ["M9", 153.100, 359.920], ["M9", 153.100, 361.520], ["M9", 153.100, 363.120], ["M9", 153.100, 364.720], ["M9", 153.100, 366.320], ["M9", 153.100, 367.920], ["M9", 153.100, 439.920], ["M9", 153.100, 441.520], ["M9", 153.100, 443.120], ["M9", 153.100, 444.720], ["M9", 153.100, 446.320], ["M9", 153.100, 447.920], ["M9", 153.100, 449.520], ["M9", 153.100, 451.120], ["M9", 153.100, 452.720], ["M9", 153.100, 454.320], ["M9", 153.100, 526.320], ["M9", 153.100, 527.920], ["M9", 153.100, 529.520], ["M9", 153.100, 531.120], ["M9", 153.100, 532.720], ["M9", 153.100, 534.320], ["M9", 153.100, 535.920], ["M9", 153.100, 537.520], ["M9", 153.100, 539.120], ["M9", 153.100, 540.720], ["M9", 196.300, 51.120], ["M9", 196.300, 52.720], ["M9", 196.300, 54.320], ["M9", 196.300, 55.920], ["M9", 196.300, 57.520], ["M9", 196.300, 59.120], ["M9", 196.300, 60.720], ["M9", 196.300, 62.320], ["M9", 196.300, 63.920], ["M9", 196.300, 65.520], ["M9", 196.300, 137.520], ["M9", 196.300, 139.120], ["M9", 196.300, 140.720], ["M9", 196.300, 142.320], ["M9", 196.300, 143.920], ["M9", 196.300, 145.520], ["M9", 196.300, 147.120], ["M9", 196.300, 148.720], ["M9", 196.300, 150.320], ["M9", 196.300, 151.920], ["M9", 196.300, 223.920], ["M9", 196.300, 225.520], ["M9", 196.300, 227.120], ["M9", 196.300, 228.720], ["M9", 196.300, 230.320], ["M9", 196.300, 231.920], ["M9", 196.300, 233.520], ["M9", 196.300, 235.120], ["M9", 196.300, 236.720], ["M9", 196.300, 238.320], ["M9", 239.500, 7.920], ["M9", 239.500, 9.520], ["M9", 239.500, 11.120], ["M9", 239.500, 12.720], ["M9", 239.500, 14.320], ["M9", 239.500, 15.920], ["M9", 239.500, 17.520], ["M9", 239.500, 19.120], ["M9", 239.500, 20.720], ["M9", 239.500, 22.320], ["M9", 239.500, 94.320], ["M9", 239.500, 95.920], ["M9", 239.500, 97.520], ["M9", 239.500, 99.120], ["M9", 239.500, 100.720], ["M9", 239.500, 102.320], ["M9", 239.500, 103.920], ["M9", 239.500, 105.520], ["M9", 239.500, 107.120], ["M9", 239.500, 108.720], ["M9", 239.500, 180.720], ["M9", 239.500, 182.320], ["M9", 239.500, 183.920], ["M9", 239.500, 185.520], ["M9", 239.500, 187.120], ["M9", 239.500, 188.720], ["M9", 239.500, 190.320], ["M9", 239.500, 191.920], ["M9", 239.500, 193.520], ["M9", 239.500, 195.120], ["M9", 239.500, 267.120], ["M9", 239.500, 268.720], ["M9", 239.500, 270.320], ["M9", 239.500, 271.920], ["M9", 239.500, 273.520], ["M9", 239.500, 275.120], ["M9", 239.500, 276.720], ["M9", 239.500, 278.320], ["M9", 239.500, 279.920], ["M9", 239.500, 281.520], ["M9", 282.700, 51.120], ["M9", 282.700, 52.720], ["M9", 282.700, 54.320], ["M9", 282.700, 55.920], ["M9", 282.700, 57.520], ["M9", 282.700, 59.120], ["M9", 282.700, 60.720], ["M9", 282.700, 62.320], ["M9", 282.700, 63.920], ["M9", 282.700, 65.520], ["M9", 282.700, 137.520], ["M9", 282.700, 139.120], ["M9", 282.700, 140.720], ["M9", 282.700, 142.320], ["M9", 282.700, 143.920], ["M9", 282.700, 145.520], ["M9", 282.700, 147.120], ["M9", 282.700, 148.720], ["M9", 282.700, 150.320], ["M9", 282.700, 151.920], ["M9", 282.700, 223.920], ["M9", 282.700, 225.520], ["M9", 282.700, 227.120], ["M9", 282.700, 228.720], ["M9", 282.700, 230.320], ["M9", 282.700, 231.920], ["M9", 282.700, 233.520], ["M9", 282.700, 235.120], ["M9", 282.700, 236.720], ["M9", 282.700, 238.320], ["M9", 325.900, 7.920], ["M9", 325.900, 9.520], ["M9", 325.900, 11.120], ["M9", 325.900, 12.720], ["M9", 325.900, 14.320], ["M9", 325.900, 15.920], ["M9", 325.900, 17.520], ["M9", 325.900, 19.120], ["M9", 325.900, 20.720], ["M9", 325.900, 22.320], ["M9", 325.900, 94.320], ["M9", 325.900, 95.920], ["M9", 325.900, 97.520], ["M9", 325.900, 99.120], ["M9", 325.900, 100.720], ["M9", 325.900, 102.320], ["M9", 325.900, 103.920], ["M9", 325.900, 105.520], ["M9", 325.900, 107.120], ["M9", 325.900, 108.720], ["M9", 325.900, 180.720], ["M9", 325.900, 182.320], ["M9", 325.900, 183.920], ["M9", 325.900, 185.520], ["M9", 325.900, 187.120], ["M9", 325.900, 188.720], ["M9", 325.900, 190.320], ["M9", 325.900, 191.920], ["M9", 325.900, 193.520], ["M9", 325.900, 195.120], ["M9", 325.900, 267.120], ["M9", 325.900, 268.720], ["M9", 325.900, 270.320], ["M9", 325.900, 271.920], ["M9", 325.900, 273.520], ["M9", 325.900, 275.120], ["M9", 325.900, 276.720], ["M9", 325.900, 278.320], ["M9", 325.900, 279.920], ["M9", 325.900, 281.520]]
