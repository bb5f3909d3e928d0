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
sources.VDD = [["M9", 18.100, 13.320], ["M9", 18.100, 14.920], ["M9", 18.100, 16.520], ["M9", 18.100, 18.120], ["M9", 18.100, 19.720], ["M9", 18.100, 21.320], ["M9", 18.100, 22.920], ["M9", 18.100, 24.520], ["M9", 18.100, 26.120], ["M9", 18.100, 27.720], ["M9", 18.100, 78.120], ["M9", 18.100, 79.720], ["M9", 18.100, 81.320], ["M9", 18.100, 82.920], ["M9", 18.100, 84.520], ["M9", 18.100, 86.120], ["M9", 18.100, 87.720], ["M9", 18.100, 89.320], ["M9", 18.100, 90.920], ["M9", 18.100, 92.520], ["M9", 18.100, 142.920], ["M9", 18.100, 144.520], ["M9", 18.100, 146.120], ["M9", 18.100, 147.720], ["M9", 18.100, 149.320], ["M9", 18.100, 150.920], ["M9", 18.100, 152.520], ["M9", 18.100, 154.120], ["M9", 18.100, 155.720], ["M9", 18.100, 157.320], ["M9", 18.100, 207.720], ["M9", 18.100, 209.320], ["M9", 18.100, 210.920], ["M9", 18.100, 212.520], ["M9", 18.100, 214.120], ["M9", 18.100, 215.720], ["M9", 18.100, 217.320], ["M9", 18.100, 218.920], ["M9", 18.100, 220.520], ["M9", 18.100, 222.120], ["M9", 18.100, 272.520], ["M9", 18.100, 274.120], ["M9", 18.100, 275.720], ["M9", 18.100, 277.320], ["M9", 18.100, 278.920], ["M9", 18.100, 280.520], ["M9", 18.100, 282.120], ["M9", 18.100, 283.720], ["M9", 18.100, 285.320], ["M9", 18.100, 286.920], ["M9", 18.100, 337.320], ["M9", 18.100, 338.920], ["M9", 18.100, 340.520], ["M9", 18.100, 342.120], ["M9", 18.100, 343.720], ["M9", 18.100, 345.320], ["M9", 18.100, 346.920], ["M9", 18.100, 348.520], ["M9", 18.100, 350.120], ["M9", 18.100, 351.720], ["M9", 18.100, 402.120], ["M9", 18.100, 403.720], ["M9", 18.100, 405.320], ["M9", 18.100, 406.920], ["M9", 18.100, 408.520], ["M9", 18.100, 410.120], ["M9", 18.100, 411.720], ["M9", 18.100, 413.320], ["M9", 18.100, 414.920], ["M9", 18.100, 416.520], ["M9", 18.100, 466.920], ["M9", 18.100, 468.520], ["M9", 18.100, 470.120], ["M9", 18.100, 471.720], ["M9", 18.100, 473.320], ["M9", 18.100, 474.920], ["M9", 18.100, 476.520], ["M9", 18.100, 478.120], ["M9", 18.100, 479.720], ["M9", 18.100, 481.320], ["M9", 18.100, 531.720], ["M9", 18.100, 533.320], ["M9", 18.100, 534.920], ["M9", 18.100, 536.520], ["M9", 18.100, 538.120], ["M9", 18.100, 539.720], ["M9", 18.100, 541.320], ["M9", 18.100, 542.920], ["M9", 18.100, 544.520], ["M9", 18.100, 546.120], ["M9", 50.500, 45.720], ["M9", 50.500, 47.320], ["M9", 50.500, 48.920], ["M9", 50.500, 50.520], ["M9", 50.500, 52.120], ["M9", 50.500, 53.720], ["M9", 50.500, 55.320], ["M9", 50.500, 56.920], ["M9", 50.500, 58.520], ["M9", 50.500, 60.120], ["M9", 50.500, 110.520], ["M9", 50.500, 112.120], ["M9", 50.500, 113.720], ["M9", 50.500, 115.320], ["M9", 50.500, 116.920], ["M9", 50.500, 118.520], ["M9", 50.500, 120.120], ["M9", 50.500, 121.720], ["M9", 50.500, 123.320], ["M9", 50.500, 124.920], ["M9", 50.500, 175.320], ["M9", 50.500, 176.920], ["M9", 50.500, 178.520], ["M9", 50.500, 180.120], ["M9", 50.500, 181.720], ["M9", 50.500, 183.320], ["M9", 50.500, 184.920], ["M9", 50.500, 186.520], ["M9", 50.500, 188.120], ["M9", 50.500, 189.720], ["M9", 50.500, 240.120], ["M9", 50.500, 241.720], ["M9", 50.500, 243.320], ["M9", 50.500, 244.920], ["M9", 50.500, 246.520], ["M9", 50.500, 248.120], ["M9", 50.500, 249.720], ["M9", 50.500, 251.320], ["M9", 50.500, 252.920], ["M9", 50.500, 254.520], ["M9", 50.500, 304.920], ["M9", 50.500, 306.520], ["M9", 50.500, 308.120], ["M9", 50.500, 309.720], ["M9", 50.500, 311.320], ["M9", 50.500, 312.920], ["M9", 50.500, 314.520], ["M9", 50.500, 316.120], ["M9", 50.500, 317.720], ["M9", 50.500, 319.320], ["M9", 50.500, 369.720], ["M9", 50.500, 371.320], ["M9", 50.500, 372.920], ["M9", 50.500, 374.520], ["M9", 50.500, 376.120], ["M9", 50.500, 377.720], ["M9", 50.500, 379.320], ["M9", 50.500, 380.920], ["M9", 50.500, 382.520], ["M9", 50.500, 384.120], ["M9", 50.500, 434.520], ["M9", 50.500, 436.120], ["M9", 50.500, 437.720], ["M9", 50.500, 439.320], ["M9", 50.500, 440.920], ["M9", 50.500, 442.520], ["M9", 50.500, 444.120], ["M9", 50.500, 445.720], ["M9", 50.500, 447.320], ["M9", 50.500, 448.920], ["M9", 50.500, 499.320], ["M9", 50.500, 500.920], ["M9", 50.500, 502.520], ["M9", 50.500, 504.120], ["M9", 50.500, 505.720], ["M9", 50.500, 507.320], ["M9", 50.500, 508.920], ["M9", 50.500, 510.520], ["M9", 50.500, 512.120], ["M9", 50.500, 513.720], ["M9", 50.500, 564.120], ["M9", 50.500, 565.720], ["M9", 50.500, 567.320], ["M9", 50.500, 568.920], ["M9", 50.500, 570.520], ["M9", 50.500, 572.120], ["M9", 50.500, 573.720], ["M9", 50.500, 575.320], ["M9", 50.500, 576.920], ["M9", 50.500, 578.520], ["M9", 82.900, 13.320], ["M9", 82.900, 14.920], ["M9", 82.900, 16.520], ["M9", 82.900, 18.120], ["M9", 82.900, 19.720], ["M9", 82.900, 21.320], ["M9", 82.900, 22.920], ["M9", 82.900, 24.520], ["M9", 82.900, 26.120], ["M9", 82.900, 27.720], ["M9", 82.900, 78.120], ["M9", 82.900, 79.720], ["M9", 82.900, 81.320], ["M9", 82.900, 82.920], ["M9", 82.900, 84.520], ["M9", 82.900, 86.120], ["M9", 82.900, 87.720], ["M9", 82.900, 89.320], ["M9", 82.900, 90.920], ["M9", 82.900, 92.520], ["M9", 82.900, 142.920], ["M9", 82.900, 144.520], ["M9", 82.900, 146.120], ["M9", 82.900, 147.720], ["M9", 82.900, 149.320], ["M9", 82.900, 150.920], ["M9", 82.900, 152.520], ["M9", 82.900, 154.120], ["M9", 82.900, 155.720], ["M9", 82.900, 157.320], ["M9", 82.900, 207.720], ["M9", 82.900, 209.320], ["M9", 82.900, 210.920], ["M9", 82.900, 212.520], ["M9", 82.900, 214.120], ["M9", 82.900, 215.720], ["M9", 82.900, 217.320], ["M9", 82.900, 218.920], ["M9", 82.900, 220.520], ["M9", 82.900, 222.120], ["M9", 82.900, 272.520], ["M9", 82.900, 274.120], ["M9", 82.900, 275.720], ["M9", 82.900, 277.320], ["M9", 82.900, 278.920], ["M9", 82.900, 280.520], ["M9", 82.900, 282.120], ["M9", 82.900, 283.720], ["M9", 82.900, 285.320], ["M9", 82.900, 286.920], ["M9", 82.900, 337.320], ["M9", 82.900, 338.920], ["M9", 82.900, 340.520], ["M9", 82.900, 342.120], ["M9", 82.900, 343.720], ["M9", 82.900, 345.320], ["M9", 82.900, 346.920], ["M9", 82.900, 348.520], ["M9", 82.900, 350.120], ["M9", 82.900, 351.720], ["M9", 82.900, 402.120], ["M9", 82.900, 403.720], ["M9", 82.900, 405.320], ["M9", 82.900, 406.920], ["M9", 82.900, 408.520], ["M9", 82.900, 410.120], ["M9", 82.900, 411.720], ["M9", 82.900, 413.320], ["M9", 82.900, 414.920], ["M9", 82.900, 416.520], ["M9", 82.900, 466.920], ["M9", 82.900, 468.520], ["M9", 82.900, 470.120], ["M9", 82.900, 471.720], ["M9", 82.900, 473.320], ["M9", 82.900, 474.920], ["M9", 82.900, 476.520], ["M9", 82.900, 478.120], ["M9", 82.900, 479.720], ["M9", 82.900, 481.320], ["M9", 82.900, 531.720], ["M9", 82.900, 533.320], ["M9", 82.900, 534.920], ["M9", 82.900, 536.520], ["M9", 82.900, 538.120], ["M9", 82.900, 539.720], ["M9", 82.900, 541.320], ["M9", 82.900, 542.920], ["M9", 82.900, 544.520], ["M9", 82.900, 546.120], ["M9", 115.300, 45.720], ["M9", 115.300, 47.320], ["M9", 115.300, 48.920], ["M9", 115.300, 50.520], ["M9", 115.300, 52.120], ["M9", 115.300, 53.720], ["M9", 115.300, 55.320], ["M9", 115.300, 56.920], ["M9", 115.300, 58.520], ["M9", 115.300, 60.120], ["M9", 115.300, 110.520], ["M9", 115.300, 112.120], ["M9", 115.300, 113.720], ["M9", 115.300, 115.320], ["M9", 115.300, 116.920], ["M9", 115.300, 118.520], ["M9", 115.300, 120.120], ["M9", 115.300, 121.720], ["M9", 115.300, 123.320], ["M9", 115.300, 124.920], ["M9", 115.300, 175.320], ["M9", 115.300, 176.920], ["M9", 115.300, 178.520], ["M9", 115.300, 180.120], ["M9", 115.300, 181.720], ["M9", 115.300, 183.320], ["M9", 115.300, 184.920], ["M9", 115.300, 186.520], ["M9", 115.300, 188.120], ["M9", 115.300, 189.720], ["M9", 115.300, 240.120], ["M9", 115.300, 241.720], ["M9", 115.300, 243.320], ["M9", 115.300, 244.920], ["M9", 115.300, 246.520], ["M9", 115.300, 248.120], ["M9", 115.300, 249.720], ["M9", 115.300, 251.320], ["M9", 115.300, 252.920], ["M9", 115.300, 254.520], ["M9", 115.300, 304.920], ["M9", 115.300, 306.520], ["M9", 115.300, 308.120], ["M9", 115.300, 309.720], ["M9", 115.300, 311.320], ["M9", 115.300, 312.920], ["M9", 115.300, 314.520], ["M9", 115.300, 316.120], ["M9", 115.300, 317.720], ["M9", 115.300, 319.320], ["M9", 115.300, 369.720], ["M9", 115.300, 371.320], ["M9", 115.300, 372.920], ["M9", 115.300, 374.520], ["M9", 115.300, 376.120], ["M9", 115.300, 377.720], ["M9", 115.300, 379.320], ["M9", 115.300, 380.920], ["M9", 115.300, 382.520], ["M9", 115.300, 384.120], ["M9", 115.300, 434.520], ["M9", 115.300, 436.120], ["M9", 115.300, 437.720], ["M9", 115.300, 439.320], ["M9", 115.300, 440.920], ["M9", 115.300, 442.520], ["M9", 115.300, 444.120], ["M9", 115.300, 445.720], ["M9", 115.300, 447.320], ["M9", 115.300, 448.920], ["M9", 115.300, 499.320], ["M9", 115.300, 500.920], ["M9", 115.300, 502.520], ["M9", 115.300, 504.120], ["M9", 115.300, 505.720], ["M9", 115.300, 507.320], ["M9", 115.300, 508.920], ["M9", 115.300, 510.520], ["M9", 115.300, 512.120], ["M9", 115.300, 513.720], ["M9", 115.300, 564.120], ["M9", 115.300, 565.720], ["M9", 115.300, 567.320], ["M9", 115.300, 568.920], ["M9", 115.300, 570.520], ["M9", 115.300, 572.120], ["M9", 115.300, 573.720], ["M9", 115.300, 575.320], ["M9", 115.300, 576.920], ["M9", 115.300, 578.520], ["M9", 147.700, 13.320], ["M9", 147.700, 14.920], ["M9", 147.700, 16.520], ["M9", 147.700, 18.120], ["M9", 147.700, 19.720], ["M9", 147.700, 21.320], ["M9", 147.700, 22.920], ["M9", 147.700, 24.520], ["M9", 147.700, 26.120], ["M9", 147.700, 27.720], ["M9", 147.700, 78.120], ["M9", 147.700, 79.720], ["M9", 147.700, 81.320], ["M9", 147.700, 82.920], ["M9", 147.700, 84.520], ["M9", 147.700, 86.120], ["M9", 147.700, 87.720], ["M9", 147.700, 89.320], ["M9", 147.700, 90.920], ["M9", 147.700, 92.520], ["M9", 147.700, 142.920], ["M9", 147.700, 144.520], ["M9", 147.700, 146.120], ["M9", 147.700, 147.720], ["M9", 147.700, 149.320], ["M9", 147.700, 150.920], ["M9", 147.700, 152.520], ["M9", 147.700, 154.120], ["M9", 147.700, 155.720], ["M9", 147.700, 157.320], ["M9", 147.700, 207.720], ["M9", 147.700, 209.320], ["M9", 147.700, 210.920], ["M9", 147.700, 212.520], ["M9", 147.700, 214.120], ["M9", 147.700, 215.720], ["M9", 147.700, 217.320], ["M9", 147.700, 218.920], ["M9", 147.700, 220.520], ["M9", 147.700, 222.120], ["M9", 147.700, 272.520], ["M9", 147.700, 274.120], ["M9", 147.700, 275.720], ["M9", 147.700, 277.320], ["M9", 147.700, 278.920], ["M9", 147.700, 280.520], ["M9", 147.700, 282.120], ["M9", 147.700, 283.720], ["M9", 147.700, 285.320], ["M9", 147.700, 286.920], ["M9", 147.700, 337.320], ["M9", 147.700, 338.920], ["M9", 147.700, 340.520], ["M9", 147.700, 342.120], ["M9", 147.700, 343.720], ["M9", 147.700, 345.320], ["M9", 147.700, 346.920], ["M9", 147.700, 348.520], ["M9", 147.700, 350.120], ["M9", 147.700, 351.720], ["M9", 147.700, 402.120], ["M9", 147.700, 403.720], ["M9", 147.700, 405.320], ["M9", 147.700, 406.920], ["M9", 147.700, 408.520], ["M9", 147.700, 410.120], ["M9", 147.700, 411.720], ["M9", 147.700, 413.320], ["M9", 147.700, 414.920], ["M9", 147.700, 416.520], ["M9", 147.700, 466.920], ["M9", 147.700, 468.520], ["M9", 147.700, 470.120], ["M9", 147.700, 471.720], ["M9", 147.700, 473.320], ["M9", 147.700, 474.920], ["M9", 147.700, 476.520], ["M9", 147.700, 478.120], ["M9", 147.700, 479.720], ["M9", 147.700, 481.320], ["M9", 147.700, 531.720], ["M9", 147.700, 533.320], ["M9", 147.700, 534.920], ["M9", 147.700, 536.520], ["M9", 147.700, 538.120], ["M9", 147.700, 539.720], ["M9", 147.700, 541.320], ["M9", 147.700, 542.920], ["M9", 147.700, 544.520], ["M9", 147.700, 546.120], ["M9", 180.100, 45.720], ["M9", 180.100, 47.320], ["M9", 180.100, 48.920], ["M9", 180.100, 50.520], ["M9", 180.100, 52.120], ["M9", 180.100, 53.720], ["M9", 180.100, 55.320], ["M9", 180.100, 56.920], ["M9", 180.100, 58.520], ["M9", 180.100, 60.120], ["M9", 180.100, 110.520], ["M9", 180.100, 112.120], ["M9", 180.100, 113.720], ["M9", 180.100, 115.320], ["M9", 180.100, 116.920], ["M9", 180.100, 118.520], ["M9", 180.100, 120.120], ["M9", 180.100, 121.720], ["M9", 180.100, 123.320], ["M9", 180.100, 124.920], ["M9", 180.100, 175.320], ["M9", 180.100, 176.920], ["M9", 180.100, 178.520], ["M9", 180.100, 180.120], ["M9", 180.100, 181.720], ["M9", 180.100, 183.320], ["M9", 180.100, 184.920], ["M9", 180.100, 186.520], ["M9", 180.100, 188.120], ["M9", 180.100, 189.720], ["M9", 180.100, 240.120], ["M9", 180.100, 241.720], ["M9", 180.100, 243.320], ["M9", 180.100, 244.920], ["M9", 180.100, 246.520], ["M9", 180.100, 248.120], ["M9", 180.100, 249.720], ["M9", 180.100, 251.320], ["M9", 180.100, 252.920], ["M9", 180.100, 254.520], ["M9", 212.500, 13.320], ["M9", 212.500, 14.920], ["M9", 212.500, 16.520], ["M9", 212.500, 18.120], ["M9", 212.500, 19.720], ["M9", 212.500, 21.320], ["M9", 212.500, 22.920], ["M9", 212.500, 24.520], ["M9", 212.500, 26.120], ["M9", 212.500, 27.720], ["M9", 212.500, 78.120], ["M9", 212.500, 79.720], ["M9", 212.500, 81.320], ["M9", 212.500, 82.920], ["M9", 212.500, 84.520], ["M9", 212.500, 86.120], ["M9", 212.500, 87.720], ["M9", 212.500, 89.320], ["M9", 212.500, 90.920], ["M9", 212.500, 92.520], ["M9", 212.500, 142.920], ["M9", 212.500, 144.520], ["M9", 212.500, 146.120], ["M9", 212.500, 147.720], ["M9", 212.500, 149.320], ["M9", 212.500, 150.920], ["M9", 212.500, 152.520], ["M9", 212.500, 154.120], ["M9", 212.500, 155.720], ["M9", 212.500, 157.320], ["M9", 212.500, 207.720], ["M9", 212.500, 209.320], ["M9", 212.500, 210.920], ["M9", 212.500, 212.520], ["M9", 212.500, 214.120], ["M9", 212.500, 215.720], ["M9", 212.500, 217.320], ["M9", 212.500, 218.920], ["M9", 212.500, 220.520], ["M9", 212.500, 222.120], ["M9", 212.500, 272.520], ["M9", 212.500, 274.120], ["M9", 212.500, 275.720], ["M9", 212.500, 277.320], ["M9", 212.500, 278.920], ["M9", 212.500, 280.520], ["M9", 212.500, 282.120], ["M9", 212.500, 283.720], ["M9", 212.500, 285.320], ["M9", 212.500, 286.920], ["M9", 244.900, 45.720], ["M9", 244.900, 47.320], ["M9", 244.900, 48.920], ["M9", 244.900, 50.520], ["M9", 244.900, 52.120], ["M9", 244.900, 53.720], ["M9", 244.900, 55.320], ["M9", 244.900, 56.920], ["M9", 244.900, 58.520], ["M9", 244.900, 60.120], ["M9", 244.900, 110.520], ["M9", 244.900, 112.120], ["M9", 244.900, 113.720], ["M9", 244.900, 115.320], ["M9", 244.900, 116.920], ["M9", 244.900, 118.520], ["M9", 244.900, 120.120], ["M9", 244.900, 121.720], ["M9", 244.900, 123.320], ["M9", 244.900, 124.920], ["M9", 244.900, 175.320], ["M9", 244.900, 176.920], ["M9", 244.900, 178.520], ["M9", 244.900, 180.120], ["M9", 244.900, 181.720], ["M9", 244.900, 183.320], ["M9", 244.900, 184.920], ["M9", 244.900, 186.520], ["M9", 244.900, 188.120], ["M9", 244.900, 189.720], ["M9", 244.900, 240.120], ["M9", 244.900, 241.720], ["M9", 244.900, 243.320], ["M9", 244.900, 244.920], ["M9", 244.900, 246.520], ["M9", 244.900, 248.120], ["M9", 244.900, 249.720], ["M9", 244.900, 251.320], ["M9", 244.900, 252.920], ["M9", 244.900, 254.520], ["M9", 277.300, 13.320], ["M9", 277.300, 14.920], ["M9", 277.300, 16.520], ["M9", 277.300, 18.120], ["M9", 277.300, 19.720], ["M9", 277.300, 21.320], ["M9", 277.300, 22.920], ["M9", 277.300, 24.520], ["M9", 277.300, 26.120], ["M9", 277.300, 27.720], ["M9", 277.300, 78.120], ["M9", 277.300, 79.720], ["M9", 277.300, 81.320], ["M9", 277.300, 82.920], ["M9", 277.300, 84.520], ["M9", 277.300, 86.120], ["M9", 277.300, 87.720], ["M9", 277.300, 89.320], ["M9", 277.300, 90.920], ["M9", 277.300, 92.520], ["M9", 277.300, 142.920], ["M9", 277.300, 144.520], ["M9", 277.300, 146.120], ["M9", 277.300, 147.720], ["M9", 277.300, 149.320], ["M9", 277.300, 150.920], ["M9", 277.300, 152.520], ["M9", 277.300, 154.120], ["M9", 277.300, 155.720], ["M9", 277.300, 157.320], ["M9", 277.300, 207.720], ["M9", 277.300, 209.320], ["M9", 277.300, 210.920], ["M9", 277.300, 212.520], ["M9", 277.300, 214.120], ["M9", 277.300, 215.720], ["M9", 277.300, 217.320], ["M9", 277.300, 218.920], ["M9", 277.300, 220.520], ["M9", 277.300, 222.120], ["M9", 277.300, 272.520], ["M9", 277.300, 274.120], ["M9", 277.300, 275.720], ["M9", 277.300, 277.320], ["M9", 277.300, 278.920], ["M9", 277.300, 280.520], ["M9", 277.300, 282.120], ["M9", 277.300, 283.720], ["M9", 277.300, 285.320], ["M9", 277.300, 286.920], ["M9", 309.700, 45.720], ["M9", 309.700, 47.320], ["M9", 309.700, 48.920], ["M9", 309.700, 50.520], ["M9", 309.700, 52.120], ["M9", 309.700, 53.720], ["M9", 309.700, 55.320], ["M9", 309.700, 56.920], ["M9", 309.700, 58.520], ["M9", 309.700, 60.120], ["M9", 309.700, 110.520], ["M9", 309.700, 112.120], ["M9", 309.700, 113.720], ["M9", 309.700, 115.320], ["M9", 309.700, 116.920], ["M9", 309.700, 118.520], ["M9", 309.700, 120.120], ["M9", 309.700, 121.720], ["M9", 309.700, 123.320], ["M9", 309.700, 124.920], ["M9", 309.700, 175.320], ["M9", 309.700, 176.920], ["M9", 309.700, 178.520], ["M9", 309.700, 180.120], ["M9", 309.700, 181.720], ["M9", 309.700, 183.320], ["M9", 309.700, 184.920], ["M9", 309.700, 186.520], ["M9", 309.700, 188.120], ["M9", 309.700, 189.720], ["M9", 309.700, 240.120], ["M9", 309.700, 241.720], ["M9", 309.700, 243.320], ["M9", 309.700, 244.920], ["M9", 309.700, 246.520], ["M9", 309.700, 248.120], ["M9", 309.700, 249.720], ["M9", 309.700, 251.320], ["M9", 309.700, 252.920], ["M9", 309.700, 254.520]]
sources.VSS = [["M9", 12.700, 45.720], ["M9", 12.700, 47.320], ["M9", 12.700, 48.920], ["M9", 12.700, 50.520], ["M9", 12.700, 52.120], ["M9", 12.700, 53.720], ["M9", 12.700, 55.320], ["M9", 12.700, 56.920], ["M9", 12.700, 58.520], ["M9", 12.700, 60.120], ["M9", 12.700, 110.520], ["M9", 12.700, 112.120], ["M9", 12.700, 113.720], ["M9", 12.700, 115.320], ["M9", 12.700, 116.920], ["M9", 12.700, 118.520], ["M9", 12.700, 120.120], ["M9", 12.700, 121.720], ["M9", 12.700, 123.320], ["M9", 12.700, 124.920], ["M9", 12.700, 175.320], ["M9", 12.700, 176.920], ["M9", 12.700, 178.520], ["M9", 12.700, 180.120], ["M9", 12.700, 181.720], ["M9", 12.700, 183.320], ["M9", 12.700, 184.920], ["M9", 12.700, 186.520], ["M9", 12.700, 188.120], ["M9", 12.700, 189.720], ["M9", 12.700, 240.120], ["M9", 12.700, 241.720], ["M9", 12.700, 243.320], ["M9", 12.700, 244.920], ["M9", 12.700, 246.520], ["M9", 12.700, 248.120], ["M9", 12.700, 249.720], ["M9", 12.700, 251.320], ["M9", 12.700, 252.920], ["M9", 12.700, 254.520], ["M9", 12.700, 304.920], ["M9", 12.700, 306.520], ["M9", 12.700, 308.120], ["M9", 12.700, 309.720], ["M9", 12.700, 311.320], ["M9", 12.700, 312.920], ["M9", 12.700, 314.520], ["M9", 12.700, 316.120], ["M9", 12.700, 317.720], ["M9", 12.700, 319.320], ["M9", 12.700, 369.720], ["M9", 12.700, 371.320], ["M9", 12.700, 372.920], ["M9", 12.700, 374.520], ["M9", 12.700, 376.120], ["M9", 12.700, 377.720], ["M9", 12.700, 379.320], ["M9", 12.700, 380.920], ["M9", 12.700, 382.520], ["M9", 12.700, 384.120], ["M9", 12.700, 434.520], ["M9", 12.700, 436.120], ["M9", 12.700, 437.720], ["M9", 12.700, 439.320], ["M9", 12.700, 440.920], ["M9", 12.700, 442.520], ["M9", 12.700, 444.120], ["M9", 12.700, 445.720], ["M9", 12.700, 447.320], ["M9", 12.700, 448.920], ["M9", 12.700, 499.320], ["M9", 12.700, 500.920], ["M9", 12.700, 502.520], ["M9", 12.700, 504.120], ["M9", 12.700, 505.720], ["M9", 12.700, 507.320], ["M9", 12.700, 508.920], ["M9", 12.700, 510.520], ["M9", 12.700, 512.120], ["M9", 12.700, 513.720], ["M9", 12.700, 564.120], ["M9", 12.700, 565.720], ["M9", 12.700, 567.320], ["M9", 12.700, 568.920], ["M9", 12.700, 570.520], ["M9", 12.700, 572.120], ["M9", 12.700, 573.720], ["M9", 12.700, 575.320], ["M9", 12.700, 576.920], ["M9", 12.700, 578.520], ["M9", 45.100, 13.320], ["M9", 45.100, 14.920], ["M9", 45.100, 16.520], ["M9", 45.100, 18.120], ["M9", 45.100, 19.720], ["M9", 45.100, 21.320], ["M9", 45.100, 22.920], ["M9", 45.100, 24.520], ["M9", 45.100, 26.120], ["M9", 45.100, 27.720], ["M9", 45.100, 78.120], ["M9", 45.100, 79.720], ["M9", 45.100, 81.320], ["M9", 45.100, 82.920], ["M9", 45.100, 84.520], ["M9", 45.100, 86.120], ["M9", 45.100, 87.720], ["M9", 45.100, 89.320], ["M9", 45.100, 90.920], ["M9", 45.100, 92.520], ["M9", 45.100, 142.920], ["M9", 45.100, 144.520], ["M9", 45.100, 146.120], ["M9", 45.100, 147.720], ["M9", 45.100, 149.320], ["M9", 45.100, 150.920], ["M9", 45.100, 152.520], ["M9", 45.100, 154.120], ["M9", 45.100, 155.720], ["M9", 45.100, 157.320], ["M9", 45.100, 207.720], ["M9", 45.100, 209.320], ["M9", 45.100, 210.920], ["M9", 45.100, 212.520], ["M9", 45.100, 214.120], ["M9", 45.100, 215.720], ["M9", 45.100, 217.320], ["M9", 45.100, 218.920], ["M9", 45.100, 220.520], ["M9", 45.100, 222.120], ["M9", 45.100, 272.520], ["M9", 45.100, 274.120], ["M9", 45.100, 275.720], ["M9", 45.100, 277.320], ["M9", 45.100, 278.920], ["M9", 45.100, 280.520], ["M9", 45.100, 282.120], ["M9", 45.100, 283.720], ["M9", 45.100, 285.320], ["M9", 45.100, 286.920], ["M9", 45.100, 337.320], ["M9", 45.100, 338.920], ["M9", 45.100, 340.520], ["M9", 45.100, 342.120], ["M9", 45.100, 343.720], ["M9", 45.100, 345.320], ["M9", 45.100, 346.920], ["M9", 45.100, 348.520], ["M9", 45.100, 350.120], ["M9", 45.100, 351.720], ["M9", 45.100, 402.120], ["M9", 45.100, 403.720], ["M9", 45.100, 405.320], ["M9", 45.100, 406.920], ["M9", 45.100, 408.520], ["M9", 45.100, 410.120], ["M9", 45.100, 411.720], ["M9", 45.100, 413.320], ["M9", 45.100, 414.920], ["M9", 45.100, 416.520], ["M9", 45.100, 466.920], ["M9", 45.100, 468.520], ["M9", 45.100, 470.120], ["M9", 45.100, 471.720], ["M9", 45.100, 473.320], ["M9", 45.100, 474.920], ["M9", 45.100, 476.520], ["M9", 45.100, 478.120], ["M9", 45.100, 479.720], ["M9", 45.100, 481.320], ["M9", 45.100, 531.720], ["M9", 45.100, 533.320], ["M9", 45.100, 534.920], ["M9", 45.100, 536.520], ["M9", 45.100, 538.120], ["M9", 45.100, 539.720], ["M9", 45.100, 541.320], ["M9", 45.100, 542.920], ["M9", 45.100, 544.520], ["M9", 45.100, 546.120], ["M9", 77.500, 45.720], ["M9", 77.500, 47.320], ["M9", 77.500, 48.920], ["M9", 77.500, 50.520], ["M9", 77.500, 52.120], ["M9", 77.500, 53.720], ["M9", 77.500, 55.320], ["M9", 77.500, 56.920], ["M9", 77.500, 58.520], ["M9", 77.500, 60.120], ["M9", 77.500, 110.520], ["M9", 77.500, 112.120], ["M9", 77.500, 113.720], ["M9", 77.500, 115.320], ["M9", 77.500, 116.920], ["M9", 77.500, 118.520], ["M9", 77.500, 120.120], ["M9", 77.500, 121.720], ["M9", 77.500, 123.320], ["M9", 77.500, 124.920], ["M9", 77.500, 175.320], ["M9", 77.500, 176.920], ["M9", 77.500, 178.520], ["M9", 77.500, 180.120], ["M9", 77.500, 181.720], ["M9", 77.500, 183.320], ["M9", 77.500, 184.920], ["M9", 77.500, 186.520], ["M9", 77.500, 188.120], ["M9", 77.500, 189.720], ["M9", 77.500, 240.120], ["M9", 77.500, 241.720], ["M9", 77.500, 243.320], ["M9", 77.500, 244.920], ["M9", 77.500, 246.520], ["M9", 77.500, 248.120], ["M9", 77.500, 249.720], ["M9", 77.500, 251.320], ["M9", 77.500, 252.920], ["M9", 77.500, 254.520], ["M9", 77.500, 304.920], ["M9", 77.500, 306.520], ["M9", 77.500, 308.120], ["M9", 77.500, 309.720], ["M9", 77.500, 311.320], ["M9", 77.500, 312.920], ["M9", 77.500, 314.520], ["M9", 77.500, 316.120], ["M9", 77.500, 317.720], ["M9", 77.500, 319.320], ["M9", 77.500, 369.720], ["M9", 77.500, 371.320], ["M9", 77.500, 372.920], ["M9", 77.500, 374.520], ["M9", 77.500, 376.120], ["M9", 77.500, 377.720], ["M9", 77.500, 379.320], ["M9", 77.500, 380.920], ["M9", 77.500, 382.520], ["M9", 77.500, 384.120], ["M9", 77.500, 434.520], ["M9", 77.500, 436.120], ["M9", 77.500, 437.720], ["M9", 77.500, 439.320], ["M9", 77.500, 440.920], ["M9", 77.500, 442.520], ["M9", 77.500, 444.120], ["M9", 77.500, 445.720], ["M9", 77.500, 447.320], ["M9", 77.500, 448.920], ["M9", 77.500, 499.320], ["M9", 77.500, 500.920], ["M9", 77.500, 502.520], ["M9", 77.500, 504.120], ["M9", 77.500, 505.720], ["M9", 77.500, 507.320], ["M9", 77.500, 508.920], ["M9", 77.500, 510.520], ["M9", 77.500, 512.120], ["M9", 77.500, 513.720], ["M9", 77.500, 564.120], ["M9", 77.500, 565.720], ["M9", 77.500, 567.320], ["M9", 77.500, 568.920], ["M9", 77.500, 570.520], ["M9", 77.500, 572.120], ["M9", 77.500, 573.720], ["M9", 77.500, 575.320], ["M9", 77.500, 576.920], ["M9", 77.500, 578.520], ["M9", 109.900, 13.320], ["M9", 109.900, 14.920], ["M9", 109.900, 16.520], ["M9", 109.900, 18.120], ["M9", 109.900, 19.720], ["M9", 109.900, 21.320], ["M9", 109.900, 22.920], ["M9", 109.900, 24.520], ["M9", 109.900, 26.120], ["M9", 109.900, 27.720], ["M9", 109.900, 78.120], ["M9", 109.900, 79.720], ["M9", 109.900, 81.320], ["M9", 109.900, 82.920], ["M9", 109.900, 84.520], ["M9", 109.900, 86.120], ["M9", 109.900, 87.720], ["M9", 109.900, 89.320], ["M9", 109.900, 90.920], ["M9", 109.900, 92.520], ["M9", 109.900, 142.920], ["M9", 109.900, 144.520], ["M9", 109.900, 146.120], ["M9", 109.900, 147.720], ["M9", 109.900, 149.320], ["M9", 109.900, 150.920], ["M9", 109.900, 152.520], ["M9", 109.900, 154.120], ["M9", 109.900, 155.720], ["M9", 109.900, 157.320], ["M9", 109.900, 207.720], ["M9", 109.900, 209.320], ["M9", 109.900, 210.920], ["M9", 109.900, 212.520], ["M9", 109.900, 214.120], ["M9", 109.900, 215.720], ["M9", 109.900, 217.320], ["M9", 109.900, 218.920], ["M9", 109.900, 220.520], ["M9", 109.900, 222.120], ["M9", 109.900, 272.520], ["M9", 109.900, 274.120], ["M9", 109.900, 275.720], ["M9", 109.900, 277.320], ["M9", 109.900, 278.920], ["M9", 109.900, 280.520], ["M9", 109.900, 282.120], ["M9", 109.900, 283.720], ["M9", 109.900, 285.320], ["M9", 109.900, 286.920], ["M9", 109.900, 337.320], ["M9", 109.900, 338.920], ["M9", 109.900, 340.520], ["M9", 109.900, 342.120], ["M9", 109.900, 343.720], ["M9", 109.900, 345.320], ["M9", 109.900, 346.920], ["M9", 109.900, 348.520], ["M9", 109.900, 350.120], ["M9", 109.900, 351.720], ["M9", 109.900, 402.120], ["M9", 109.900, 403.720], ["M9", 109.900, 405.320], ["M9", 109.900, 406.920], ["M9", 109.900, 408.520], ["M9", 109.900, 410.120], ["M9", 109.900, 411.720], ["M9", 109.900, 413.320], ["M9", 109.900, 414.920], ["M9", 109.900, 416.520], ["M9", 109.900, 466.920], ["M9", 109.900, 468.520], ["M9", 109.900, 470.120], ["M9", 109.900, 471.720], ["M9", 109.900, 473.320], ["M9", 109.900, 474.920], ["M9", 109.900, 476.520], ["M9", 109.900, 478.120], ["M9", 109.900, 479.720], ["M9", 109.900, 481.320], ["M9", 109.900, 531.720], ["M9", 109.900, 533.320], ["M9", 109.900, 534.920], ["M9", 109.900, 536.520], ["M9", 109.900, 538.120], ["M9", 109.900, 539.720], ["M9", 109.900, 541.320], ["M9", 109.900, 542.920], ["M9", 109.900, 544.520], ["M9", 109.900, 546.120], ["M9", 142.300, 45.720], ["M9", 142.300, 47.320], ["M9", 142.300, 48.920], ["M9", 142.300, 50.520], ["M9", 142.300, 52.120], ["M9", 142.300, 53.720], ["M9", 142.300, 55.320], ["M9", 142.300, 56.920], ["M9", 142.300, 58.520], ["M9", 142.300, 60.120], ["M9", 142.300, 110.520], ["M9", 142.300, 112.120], ["M9", 142.300, 113.720], ["M9", 142.300, 115.320], ["M9", 142.300, 116.920], ["M9", 142.300, 118.520], ["M9", 142.300, 120.120], ["M9", 142.300, 121.720], ["M9", 142.300, 123.320], ["M9", 142.300, 124.920], ["M9", 142.300, 175.320], ["M9", 142.300, 176.920], ["M9", 142.300, 178.520], ["M9", 142.300, 180.120], ["M9", 142.300, 181.720], ["M9", 142.300, 183.320], ["M9", 142.300, 184.920], ["M9", 142.300, 186.520], ["M9", 142.300, 188.120], ["M9", 142.300, 189.720], ["M9", 142.300, 240.120], ["M9", 142.300, 241.720], ["M9", 142.300, 243.320], ["M9", 142.300, 244.920], ["M9", 142.300, 246.520], ["M9", 142.300, 248.120], ["M9", 142.300, 249.720], ["M9", 142.300, 251.320], ["M9", 142.300, 252.920], ["M9", 142.300, 254.520], ["M9", 142.300, 304.920], ["M9", 142.300, 306.520], ["M9", 142.300, 308.120], ["M9", 142.300, 309.720], ["M9", 142.300, 311.320], ["M9", 142.300, 312.920], ["M9", 142.300, 314.520], ["M9", 142.300, 316.120], ["M9", 142.300, 317.720], ["M9", 142.300, 319.320], ["M9", 142.300, 369.720], ["M9", 142.300, 371.320], ["M9", 142.300, 372.920], ["M9", 142.300, 374.520], ["M9", 142.300, 376.120], ["M9", 142.300, 377.720], ["M9", 142.300, 379.320], ["M9", 142.300, 380.920], ["M9", 142.300, 382.520], ["M9", 142.300, 384.120], ["M9", 142.300, 434.520], ["M9", 142.300, 436.120], ["M9", 142.300, 437.720], ["M9", 142.300, 439.320], ["M9", 142.300, 440.920], ["M9", 142.300, 442.520], ["M9", 142.300, 444.120], ["M9", 142.300, 445.720], ["M9", 142.300, 447.320], ["M9", 142.300, 448.920], ["M9", 142.300, 499.320], ["M9", 142.300, 500.920], ["M9", 142.300, 502.520], ["M9", 142.300, 504.120], ["M9", 142.300, 505.720], ["M9", 142.300, 507.320], ["M9", 142.300, 508.920], ["M9", 142.300, 510.520], ["M9", 142.300, 512.120], ["M9", 142.300, 513.720], ["M9", 142.300, 564.120], ["M9", 142.300, 565.720], ["M9", 142.300, 567.320], ["M9", 142.300, 568.920], ["M9", 142.300, 570.520], ["M9", 142.300, 572.120], ["M9", 142.300, 573.720], ["M9", 142.300, 575.320], ["M9", 142.300, 576.920], ["M9", 142.300, 578.520], ["M9", 174.700, 13.320], ["M9", 174.700, 14.920], ["M9", 174.700, 16.520], ["M9", 174.700, 18.120], ["M9", 174.700, 19.720], ["M9", 174.700, 21.320], ["M9", 174.700, 22.920], ["M9", 174.700, 24.520], ["M9", 174.700, 26.120], ["M9", 174.700, 27.720], ["M9", 174.700, 78.120], ["M9", 174.700, 79.720], ["M9", 174.700, 81.320], ["M9", 174.700, 82.920], ["M9", 174.700, 84.520], ["M9", 174.700, 86.120], ["M9", 174.700, 87.720], ["M9", 174.700, 89.320], ["M9", 174.700, 90.920], ["M9", 174.700, 92.520], ["M9", 174.700, 142.920], ["M9", 174.700, 144.520], ["M9", 174.700, 146.120], ["M9", 174.700, 147.720], ["M9", 174.700, 149.320], ["M9", 174.700, 150.920], ["M9", 174.700, 152.520], ["M9", 174.700, 154.120], ["M9", 174.700, 155.720], ["M9", 174.700, 157.320], ["M9", 174.700, 207.720], ["M9", 174.700, 209.320], ["M9", 174.700, 210.920], ["M9", 174.700, 212.520], ["M9", 174.700, 214.120], ["M9", 174.700, 215.720], ["M9", 174.700, 217.320], ["M9", 174.700, 218.920], ["M9", 174.700, 220.520], ["M9", 174.700, 222.120], ["M9", 174.700, 272.520], ["M9", 174.700, 274.120], ["M9", 174.700, 275.720], ["M9", 174.700, 277.320], ["M9", 174.700, 278.920], ["M9", 174.700, 280.520], ["M9", 174.700, 282.120], ["M9", 174.700, 283.720], ["M9", 174.700, 285.320], ["M9", 174.700, 286.920], ["M9", 207.100, 45.720], ["M9", 207.100, 47.320], ["M9", 207.100, 48.920], ["M9", 207.100, 50.520], ["M9", 207.100, 52.120], ["M9", 207.100, 53.720], ["M9", 207.100, 55.320], ["M9", 207.100, 56.920], ["M9", 207.100, 58.520], ["M9", 207.100, 60.120], ["M9", 207.100, 110.520], ["M9", 207.100, 112.120], ["M9", 207.100, 113.720], ["M9", 207.100, 115.320], ["M9", 207.100, 116.920], ["M9", 207.100, 118.520], ["M9", 207.100, 120.120], ["M9", 207.100, 121.720], ["M9", 207.100, 123.320], ["M9", 207.100, 124.920], ["M9", 207.100, 175.320], ["M9", 207.100, 176.920], ["M9", 207.100, 178.520], ["M9", 207.100, 180.120], ["M9", 207.100, 181.720], ["M9", 207.100, 183.320], ["M9", 207.100, 184.920], ["M9", 207.100, 186.520], ["M9", 207.100, 188.120], ["M9", 207.100, 189.720], ["M9", 207.100, 240.120], ["M9", 207.100, 241.720], ["M9", 207.100, 243.320], ["M9", 207.100, 244.920], ["M9", 207.100, 246.520], ["M9", 207.100, 248.120], ["M9", 207.100, 249.720], ["M9", 207.100, 251.320], ["M9", 207.100, 252.920], ["M9", 207.100, 254.520], ["M9", 239.500, 13.320], ["M9", 239.500, 14.920], ["M9", 239.500, 16.520], ["M9", 239.500, 18.120], ["M9", 239.500, 19.720], ["M9", 239.500, 21.320], ["M9", 239.500, 22.920], ["M9", 239.500, 24.520], ["M9", 239.500, 26.120], ["M9", 239.500, 27.720], ["M9", 239.500, 78.120], ["M9", 239.500, 79.720], ["M9", 239.500, 81.320], ["M9", 239.500, 82.920], ["M9", 239.500, 84.520], ["M9", 239.500, 86.120], ["M9", 239.500, 87.720], ["M9", 239.500, 89.320], ["M9", 239.500, 90.920], ["M9", 239.500, 92.520], ["M9", 239.500, 142.920], ["M9", 239.500, 144.520], ["M9", 239.500, 146.120], ["M9", 239.500, 147.720], ["M9", 239.500, 149.320], ["M9", 239.500, 150.920], ["M9", 239.500, 152.520], ["M9", 239.500, 154.120], ["M9", 239.500, 155.720], ["M9", 239.500, 157.320], ["M9", 239.500, 207.720], ["M9", 239.500, 209.320], ["M9", 239.500, 210.920], ["M9", 239.500, 212.520], ["M9", 239.500, 214.120], ["M9", 239.500, 215.720], ["M9", 239.500, 217.320], ["M9", 239.500, 218.920], ["M9", 239.500, 220.520], ["M9", 239.500, 222.120], ["M9", 239.500, 272.520], ["M9", 239.500, 274.120], ["M9", 239.500, 275.720], ["M9", 239.500, 277.320], ["M9", 239.500, 278.920], ["M9", 239.500, 280.520], ["M9", 239.500, 282.120], ["M9", 239.500, 283.720], ["M9", 239.500, 285.320], ["M9", 239.500, 286.920], ["M9", 271.900, 45.720], ["M9", 271.900, 47.320], ["M9", 271.900, 48.920], ["M9", 271.900, 50.520], ["M9", 271.900, 52.120], ["M9", 271.900, 53.720], ["M9", 271.900, 55.320], ["M9", 271.900, 56.920], ["M9", 271.900, 58.520], ["M9", 271.900, 60.120], ["M9", 271.900, 110.520], ["M9", 271.900, 112.120], ["M9", 271.900, 113.720], ["M9", 271.900, 115.320], ["M9", 271.900, 116.920], ["M9", 271.900, 118.520], ["M9", 271.900, 120.120], ["M9", 271.900, 121.720], ["M9", 271.900, 123.320], ["M9", 271.900, 124.920], ["M9", 271.900, 175.320], ["M9", 271.900, 176.920], ["M9", 271.900, 178.520], ["M9", 271.900, 180.120], ["M9", 271.900, 181.720], ["M9", 271.900, 183.320], ["M9", 271.900, 184.920], ["M9", 271.900, 186.520], ["M9", 271.900, 188.120], ["M9", 271.900, 189.720], ["M9", 271.900, 240.120], ["M9", 271.900, 241.720], ["M9", 271.900, 243.320], ["M9", 271.900, 244.920], ["M9", 271.900, 246.520], ["M9", 271.900, 248.120], ["M9", 271.900, 249.720], ["M9", 271.900, 251.320], ["M9", 271.900, 252.920], ["M9", 271.900, 254.520], ["M9", 304.300, 13.320], ["M9", 304.300, 14.920], ["M9", 304.300, 16.520], ["M9", 304.300, 18.120], ["M9", 304.300, 19.720], ["M9", 304.300, 21.320], ["M9", 304.300, 22.920], ["M9", 304.300, 24.520], ["M9", 304.300, 26.120], ["M9", 304.300, 27.720], ["M9", 304.300, 78.120], ["M9", 304.300, 79.720], ["M9", 304.300, 81.320], ["M9", 304.300, 82.920], ["M9", 304.300, 84.520], ["M9", 304.300, 86.120], ["M9", 304.300, 87.720], ["M9", 304.300, 89.320], ["M9", 304.300, 90.920], ["M9", 304.300, 92.520], ["M9", 304.300, 142.920], ["M9", 304.300, 144.520], ["M9", 304.300, 146.120], ["M9", 304.300, 147.720], ["M9", 304.300, 149.320], ["M9", 304.300, 150.920], ["M9", 304.300, 152.520], ["M9", 304.300, 154.120], ["M9", 304.300, 155.720], ["M9", 304.300, 157.320], ["M9", 304.300, 207.720], ["M9", 304.300, 209.320], ["M9", 304.300, 210.920], ["M9", 304.300, 212.520], ["M9", 304.300, 214.120], ["M9", 304.300, 215.720], ["M9", 304.300, 217.320], ["M9", 304.300, 218.920], ["M9", 304.300, 220.520], ["M9", 304.300, 222.120], ["M9", 304.300, 272.520], ["M9", 304.300, 274.120], ["M9", 304.300, 275.720], ["M9", 304.300, 277.320], ["M9", 304.300, 278.920], ["M9", 304.300, 280.520], ["M9", 304.300, 282.120], ["M9", 304.300, 283.720], ["M9", 304.300, 285.320], ["M9", 304.300, 286.920]]
