Integration notes
=================

The response checker is delivered as one hard block per 200G port, and the
chip holds eight instances of it. Each instance is an L-shaped layout in
ASAP7 with the port's MAC/PCS hard macro in its notch. It contains its own
four check lanes, script engine and SRAMs, and shares nothing with the other
instances. The ports, registers and reset behaviour are given in *Interface
of the response checker*, and the internal design in *Specification of the
response checker*.

What the block needs from the chip
----------------------------------

Clock
~~~~~

One clock, ``clk``, at 850 MHz (1,176 ps), enters on the south edge. The
block's timing assumes 35 ps of setup and 8 ps of hold uncertainty at its
``clk`` port, and the chip's clock jitter and the skew between instances must
fit within that. The AXI clock is made inside the block, so the chip supplies
no second clock. In scan shift ``clk`` runs at 100 MHz.

The AXI4-Lite ports are sampled and driven on the internal ``axi_clk``,
which rises with every second rising edge of ``clk``. The chip's AXI master
should run on ``clk``, and change its outputs and sample the block's outputs
only at the ``clk`` edges that end a cycle in which ``axi_clk_phase`` is
high. A master with a divided clock of its own must align it with
``axi_clk_phase`` after each ``rst_n``, because every core reset sets the
phase again.

Resets
~~~~~~

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum assertion
     - Notes
   * - ``rst_n``
     - 8 ``clk`` cycles
     - asynchronous, active low. Must be asserted once after power-up before
       any traffic or access, because it also sets the phase of the AXI
       clock. After release the block clears its contexts and keeps
       ``seg_ready`` low for about 260 cycles. ``STATUS`` bit 0 reads 1 until
       then.
   * - ``axi_rst_n``
     - 8 ``clk`` cycles (4 ``axi_clk`` cycles)
     - asynchronous, active low. Resets the AXI slave alone and leaves
       traffic running.

``clk`` must run throughout both resets, because both act synchronously
after their synchronizers. After power-up the AXI clock has no defined phase
until the first core reset ends, so the first ``axi_rst_n`` must end at least
8 ``clk`` cycles after the first ``rst_n`` has ended. From then on the two
resets may be asserted in any order, alone or together.

MAC in the notch
~~~~~~~~~~~~~~~~

The notch is the northeast quarter of the block's bounding box and is kept
free of the block's cells, wires and power grid. The chip places the port's
MAC/PCS macro there, and the macro must fit the notch. The ``seg_`` pins lie
near the inner corner: ``seg_valid``, ``seg_ready``, ``seg_side`` and
``seg_data[127:0]`` along about 23 um of the notch's south edge, and
``seg_data[255:128]`` along about 18 um of its west edge. The MAC's segment
interface should face them. The MAC has 530 ps of the cycle outside
the block in both directions, for its clock-to-output and input setup and
for the wire across the gap. ``seg_ready`` depends only on block registers,
so the MAC may use it without a path through the block.

Ports and budgets
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Outside the block
     - Other end
   * - ``seg_``
     - notch west and south edges
     - 530 ps, both directions
     - MAC/PCS in the notch
   * - ``ev_``
     - south
     - 640 ps
     - host DMA, across the die
   * - ``tx_``
     - west
     - 470 ps
     - traffic generator
   * - ``s_axi_``
     - south
     - 1,060 ps of the 2,353 ps AXI period
     - AXI4-Lite interconnect
   * - ``axi_clk_phase``
     - south
     - 588 ps
     - AXI master
   * - ``clk``, ``rst_n``, ``axi_rst_n``
     - south
     -
     - chip clock and reset
   * - ``scan_``
     - south
     - 4 ns in scan shift
     - chip scan controller

The inputs are timed with a ``BUFx2_ASAP7_75t_R`` driver and the outputs
with a 5 fF load. Every port has its own top-level buffer inside the block.

Power
~~~~~

The block's power mesh runs on M8 and M9 and is fed from above alone, at
flip-chip bumps on M9 inside its outline, with no supply pins on its edges.
The block routes signals on M2 to M7, and chip signals must go around it,
not over it. The static IR-drop limit of 2.5% per rail is counted from the
bumps, so the package and bump drop are the chip's own. The bumps stand on a
checkerboard of 43.2 um pitch with 16 um pads, 42 for each net, none over
the notch, and each pad meets three M9 straps of its net (*Floorplan*,
*Bumps*). On that grid the top's drop is 0.404% on VDD and 0.427% on VSS
against its share of 1.5%. Each partition's own worst drop added to the
top's drop at that partition's node gives at most 0.756% on VDD and 0.678%
on VSS, both at the engine, against the 2.5% of the specification
(``make ir-sum`` in ``top-grid-2``). The top's drop is read at one node for
each partition, which carries the partition's whole current.

Scan
~~~~

The block has twelve scan chains on ``scan_in[11:0]`` and ``scan_out[11:0]``,
stitched in the layout, with ``scan_en`` high for the whole of a shift.

.. list-table:: Scan chains
   :header-rows: 1

   * - Chains
     - Level
     - Length
   * - 1:0
     - top's own flip-flops
     - 1,741 each; chain 1 has one lockup latch where it changes between
       the core branch and the AXI clock gate's branch
   * - 3:2
     - script engine
     - 1,314 and 1,313
   * - 11:4
     - check lanes 0 to 3, two chains each
     - 6,403 each

Every partition chain runs from the top's ``scan_in`` port straight to the
partition and back to the top's ``scan_out`` port, through buffers only.
A full load takes 6,403 shift cycles, 64.0 us at 100 MHz. Every stage drives
its next stage from its inverted output, so a chain of odd length inverts
its data. The chain lengths are those of the routed databases of commit
fafe821, on which the project's shift check passed for all twelve chains
(``make-signoff-5``; *Verification of the response checker*, *Scan shift
check*).

Eight instances
~~~~~~~~~~~~~~~

All eight instances use the same views. Each needs its own MAC in its notch,
its own event, transmit and AXI4-Lite connections, and its own 16-bit
address window on the chip's interconnect. The clock may be shared, and the
resets may be shared or per port. One instance draws 88.22 mW on the
workload at the TT corner (run ``response_checker-signoff-2``): 13.66 mW
for each lane and 27.44 mW for the engine from their own runs, and 6.14 mW
for the top's own cells. Eight instances draw about 706 mW. The workload is
the bench's ``workload`` run at 217.7 Gb/s of ingress; the memories count
with the figures of the requirements (2 mW for each ``fakeram_256x128`` and
1.2 mW for each other memory).

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - Levels
     - Contents
   * - GDS
     - ``response_checker``
     - merged layout with the partitions, SRAM macros and standard cells
   * - LEF
     - ``response_checker``, ``check_lane``, ``script_engine``
     - abstract: outline, pins, routing and power blockages
   * - Liberty
     - ``response_checker``, ``check_lane``, ``script_engine``
     - timing model per corner: SS (0.63 V, 100 C) and FF
   * - netlist
     - ``response_checker``, ``check_lane``, ``script_engine``
     - routed Verilog netlist with scan
   * - SPEF
     - ``response_checker``, ``check_lane``, ``script_engine``
     - extracted parasitics per corner
   * - SDC
     - ``response_checker``, ``check_lane``, ``script_engine``
     - constraints for ``func`` and ``shift``

The chip needs the ``response_checker`` views. The partition views, the port
budgets and the flat timing reports across both levels go with them for
the block's own hierarchy. Each view is written from the routed database of
its level. The Makefile builds the levels in stages from a clean checkout:
``synth-LEVEL``, then ``floorplan-``, ``place-``, ``cts-``, ``route-`` and
``finish-`` for each partition, and the top is laid out around the
partitions' abstracts with ``place-``, ``cts-``, ``route-`` and
``finish-response_checker``. The kit has one set of extraction rules, so one
SPEF serves both corners. Each Liberty view is written in a session with its
corner alone, from the level's SDC without its driving cell, so that the
fast view carries the fast clock-to-output.

``make handoff``, run after ``make signoff`` in the same tree, gathers the
views of the three levels in ``build/handoff``, one folder a level, with the
port budgets and the flat timing beside them:

.. list-table:: ``build/handoff``
   :header-rows: 1

   * - Folder
     - Contents
   * - ``check_lane``, ``script_engine``, ``response_checker``
     - ``LEVEL.odb`` (routed database), ``LEVEL.gds``, ``LEVEL.v`` (routed
       netlist with scan), ``LEVEL.spef``, ``LEVEL.lef``,
       ``LEVEL_slow.lib`` and ``LEVEL_fast.lib`` (the partitions also
       ``LEVEL_typical.lib``), ``LEVEL_func.sdc`` and ``LEVEL_shift.sdc``
   * - ``budgets``
     - each partition's port budgets by mode
       (``LEVEL_MODE_budgets.sdc``): its clocks and every port's input or
       output delay, load and driving cell, resolved to numbers on its
       routed netlist by ``scripts/port_budgets.tcl``
   * - ``flat``
     - flat timing in both modes at SS and FF (*Flat timing*), on the
       sign-off runs' netlists and parasitics: ``summary.txt`` and, for each
       session, the worst paths and every violation

The top's two SDC files hold all of its constraints. The top times the
paths to the lanes' ``cfg_req_wdata[0]`` pins in one cycle like every other
path, so the chip takes no exception with these views.

.. list-table:: What the views rest on
   :header-rows: 1

   * - Figure
     - Basis
   * - timing of paths through an SRAM
     - the memories' typical-only views with a derate at each corner, an
       estimate
   * - the top's timing in its own sign-off
     - the partitions' Liberty views at the top, an estimate that flat
       timing confirms
   * - flat timing
     - every level's routed netlist and the sign-off runs' extracted
       parasitics, in ``build/flat/reports`` after ``make signoff``, and run
       again by ``make handoff`` into ``build/handoff/flat``
   * - port budgets
     - the partitions' SDC as written, resolved on the routed netlist; the
       budgets themselves are derived in *Port budgets*

Flat timing
-----------

``make flat-timing`` times the whole block flat, one session for each mode
and corner: each level's final netlist from its sign-off run, the top's
extracted parasitics, and each partition instance's parasitics read by its
instance path (``u_lane_0`` to ``u_lane_3`` from the lane's run, and
``u_script_engine`` from the engine's), with the real clock trees of all
levels. The constraints are flat variants of the top's
(``constraints/response_checker_*_flat.sdc``); the target fails when they
differ from the top's beyond the partitions' memory derates and the
register that the port budgets count from. A session fails on a negative
slack, on an unconstrained endpoint, on a net without parasitics where one
is needed, or when it ends without a verdict; ``make flat-timing-check``
shows each of these on a bad input.

.. list-table:: Flat timing on the sign-off runs of ``make-signoff-5`` (commit fafe821)
   :header-rows: 1

   * - Mode, corner
     - Setup slack
     - Hold slack
     - Verdict
   * - func, SS
     - +33.7 ps
     - +19.6 ps
     - pass
   * - func, FF
     - +250.0 ps
     - +7.4 ps
     - pass
   * - shift, SS
     - +529.3 ps
     - +19.6 ps
     - pass
   * - shift, FF
     - +771.3 ps
     - +7.4 ps
     - pass

No path misses, and no endpoint is unconstrained. The worst setup path in
functional mode is lane 1's last scan flip-flop of chain 1
(``u_registers.cfg_rsp_rdata[12]``) through its port buffer and the top's
buffers to ``scan_out[7]`` on the south edge, against the output budget;
the worst register-to-register path is inside each lane, at +47.2 ps. The
worst hold path at FF is a scan link between two of the top's template data
registers (+7.4 ps), and inside the lanes +7.9 ps, as in the lane's own
sign-off run.

Open points
-----------

.. list-table::
   :header-rows: 1

   * - Item
     - State
   * - Outline of the block and of the notch
     - frozen with the RTL: 346.464 um x 591.84 um, notch 173.232 um x
       295.92 um in the northeast quarter (*Floorplan*, *Frozen outline*)
   * - Bump sites
     - 43.2 um checkerboard of 16 um pads, 42 VDD and 42 VSS bumps, from
       the drop analysis of the routed block; the chip's bump map must take
       them
   * - Power per instance, and for eight
     - measured on each level's own workload at TT (see *Eight instances*)
   * - Hand-off views
     - gathered from the tree of release 1.2 (``handoff-3``, commit
       7ab1e93): the partitions' LEF and Liberty and every level's DEF and
       constraints equal what sign-off judged; the GDS were streamed again
       and carry new dates; the top's own LEF and Liberty are not read by
       sign-off
   * - Scan chain lengths and shift time
     - see *Scan*
   * - Sign-off of the lane with the header-name rule and
       ``COMPARE_CONTROL``
     - SIGNOFF PASS at all three levels with every project check passing
       (``make-signoff-5``, commit fafe821), and under the release bars
       (``release-1-2``, commit 7ab1e93). Laid out
       as ECOs at commit f5c9e9a, both changes gave SIGNOFF PASS at both
       levels under the release bars (``release-1-1``; *Header-name ECO*,
       *Metal-only ECO*)
   * - DRC coverage
     - the sign-off command's deck runs on a fifth of each die's windows,
       drawn at random; two more draws at each level gave 0 markers
       (``drc-seeds-1``); the chip's own full-die DRC of the merged GDS is
       still to run
