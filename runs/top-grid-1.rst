Top drop at the planned 43.2 um bumps on the former grid (top-grid-1)
=====================================================================

The top was laid out again from its netlist with the bumps back on the
43.2 um checkerboard of the plan (commit c0b2a31), 42 bumps for each net,
and the grid as it stood: M7 every 10.8 um for each net everywhere, M8 and
M9 every 10.8 um. ``make finish-response_checker TOP_THREADS=5`` took
2 min 48 s. The partitions came from the same tree (``make views``, 6 min 10 s
on 6 threads). The sign-off sources are the pad contacts that
``bumps.tcl`` writes, ten strap-wide squares along one M9 strap under each
pad, 420 for each net.

Sign-off's power and drop checks ran on the partitions first, so that the top
counts each partition with its own run's power, and then on the top:

.. code-block:: text

   signoff run signoff/script_engine.toml --only power,ir,lvs -j 5   7 min 24 s
   signoff run signoff/check_lane.toml --only power,ir,lvs -j 5     36 min 36 s
   signoff run signoff/response_checker.toml --only power,ir -j 6   15 min 51 s

   PASS  ir           2 of 2 items passed, 946 s
   drop/VDD pass 1.38 % (at most 1.5), 9.66 mV at u_script_engine (102.168, 171.72)
   drop/VSS pass 1.3361 % (at most 1.5), 9.35 mV at u_lane_0 (71.496, 364.344)

The former grid passes at 43.2 um with 0.12% to spare. The 1.66% of
``response_checker-signoff-1`` was read on an earlier layout with each bump
fed at three points of its strap, where the sources now cover the pad's
whole contact.

Where the drop sits. The five worst nodes of each net are the partitions'
nodes, at which the analysis puts each partition's whole current
(13.65 mW a lane, 27.43 mW the engine), and the worst of the top's own cells
read 0.38% on VDD and 0.47% on VSS. The partition that borders the notch
(``u_lane_2``) is no worse than the others. The solver joins that node to
the middle of each of the partition's M6 supply pin straps (0.288 um wide,
1.3 ohm/um), and the drop follows the distance from there to the nearest
top M7 strap of the net.

.. list-table:: Drop at the partitions' nodes, sign-off
   :header-rows: 1

   * - Node
     - Middle to nearest M7 strap, VDD and VSS (um)
     - VDD
     - VSS
   * - ``u_lane_0``
     - 1.10, 4.30
     - 0.567%
     - 1.336%
   * - ``u_lane_1``
     - 1.10, 4.30
     - 0.748%
     - 1.252%
   * - ``u_lane_2``
     - 2.83, 2.57
     - 1.190%
     - 1.239%
   * - ``u_lane_3``
     - 2.83, 2.57
     - 1.266%
     - 1.192%
   * - ``u_script_engine``
     - 2.83, 2.57
     - 1.380%
     - 1.322%

Trials. To split the drop by layer and to rank grid changes, the grid was
built by the flow's grid script on the floorplan's database, written as DEF,
and solved in openroad with sign-off's resistances (0.38 ohm/sq on M6, 0.40
on M7 to M9, 8.2, 8.2 and 6.3 ohm a cut on V6 to V8), sign-off's sources and
the partitions' measured power, without the top's own cells. On the former
grid these solves gave 1.373% at the engine on VDD and 1.336% at lane 0 on
VSS, within 0.01% of sign-off. With one layer's resistance taken out, these
drops fell to:

.. list-table::
   :header-rows: 1

   * - Layer without resistance
     - Engine, VDD
     - Lane 0, VSS
   * - none
     - 1.373%
     - 1.336%
   * - partitions' M6 straps
     - 0.218%
     - 0.183%
   * - M7
     - 0.884%
     - 0.850%
   * - M8 and M9
     - 0.872%
     - 0.937%
   * - V6, V7, V8 (each alone)
     - 1.344%, 1.347%, 1.342%
     - 1.312%, 1.321%, 1.306%

The run along the partitions' M6 straps to the top's M7 dominates, then the
run along M7 to M8 and the mesh. The vias, the distance from the bumps and
the notch edge play no part worth a change. Each change was then tried alone
and together, with the worst node over both nets:

.. list-table::
   :header-rows: 1

   * - Grid
     - Worst drop
   * - former grid
     - 1.373%
   * - M7 every 5.4 um everywhere
     - 1.060%
   * - M8 every 5.4 um
     - 1.083%
   * - M8 and M9 every 5.4 um
     - 1.002%
   * - M7 and M8 every 5.4 um
     - 0.834%
   * - M7, M8 and M9 every 5.4 um
     - 0.690%
   * - M7 every 2.7 um over the partitions
     - 0.883%
   * - and M8 every 5.4 um
     - 0.618%
   * - and M9 every 5.4 um
     - 0.427%

The routed top of this run has 100.4 mm of signal wire on M7, none of it over
a partition, so M7 there is free for the grid, and M8 and M9 carry no signal.
The last grid was taken (``top-grid-2``).

The flow's own estimate (``make ir-response_checker``) on this placed top
read 0.38% on VDD and 0.34% on VSS, nearly a quarter of sign-off's figure,
because it takes the estimated partition power, the platform's resistances
and the flow's solver.

A first attempt at the partitions' runs with ``--only power,ir`` gave
figures, but the top's power check did not take them (a partition's run only
counts when its GDS was among that run's inputs), and the top run that
followed still had the 32.4 um sources in its configuration. Both were
discarded. Flow timing of this layout: setup +42.2 ps at SS, hold +10.8 ps
at FF, global routing ending with 2 gcell edges over capacity and the
router's 580 known markers at the notch's edges.
