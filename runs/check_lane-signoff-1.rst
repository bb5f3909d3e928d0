First whole sign-off run of the lane (check_lane-signoff-1)
===========================================================

The lane was taken from its placed database through the clock tree, routing,
fill and the GDS merge, and the sign-off command was run on it whole in both
modes. The run took 38 minutes on six cores.

.. code-block:: text

   SIGNOFF FAIL check_lane (not signed off): 18 passed; failed: coverage,
   mutants, gatesim, equiv, rtl, structure, power, ir, electrical, record

Timing, routing, DRC and LVS passed. Setup slack at SS was +12.2 ps against
+16.9 ps in the flow's final report, hold at FF +9.9 ps, clock skew 38.7 ps
and insertion delay 287 ps at SS. The router left no violation and the DRC
deck found nothing.

Causes and fixes
----------------

The netlist behind the layout was older than the last lane RTL change, which
moved the window latency count by one cycle. The layout targets did not
depend on synthesis, so the stale netlist went through. Every gate-level run
failed on it (``MAX_WINDOW_LATENCY alone reads 6, expected 7``), and power
and drop, which need a passing workload on the final netlist, could not run.
The Makefile now makes each partition's layout depend on its synthesis.

Equivalence and the RTL comparison failed on every register and on
``scan_out``, because the scan flip-flops and chains are added in the layout.
They are now listed as inserted, held by ``scan_en`` low.

The structure check found three faults. The stitch script moved the
``scan_out[0]`` port to the chain's last flip-flop but left the old constant
net with the port's name, and the netlist writer joined the two, so the port
read as having two drivers. The old net is now renamed. The same port on bit
1 met logic with no buffer, so each chain now ends on a buffer of its own.
The 58 unread inputs are the reserved sideband bits 31:19, the spare template
flag bits 63:51 and the write data of the lane's read-only registers, which
are now listed with those reasons.

Twenty rebuffered pins ended at 327 ps of slew against the slow corner's
320 ps limit. Electrical repair now aims 10% below the limits, and timing
repair 15 ps above zero.

.. list-table::
   :header-rows: 1

   * - Item
     - check_lane-signoff-1
   * - Setup slack, func, SS
     - +12.2 ps
   * - Hold slack, func, FF
     - +9.9 ps
   * - Router and DRC violations
     - 0 and 0
   * - Placed cells
     - 50,496
   * - Utilization
     - 59.0%
   * - Mutants caught
     - 26 of 30, control 15 of 20, with the bench of the time

Not judged in this run: power and static drop, since the workload failed on
the stale netlist, and coverage, whose ``short`` run failed under coverage
instrumentation with the bench of the time.
