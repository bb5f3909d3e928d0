Sign-off of the header-name ECO (eco-signoff-1)
===============================================

The ECO stage of ``make signoff`` (``make signoff-eco``) was run step by step
in the working tree on the frozen layouts of ``make-signoff-3``, on commits
77c7b51 and b40c56f: ``make eco`` (layout, views, the top's GDS merged
again), ``make eco-equiv``, the sign-off command on ``check_lane_eco`` and
``response_checker_eco``, and the project's checks with the changed lane.
The two sign-off runs of the ECO ran one after the other's start, beside the
frozen run, and the engine's sign-off outputs came from ``make-signoff-3``'s
clone.

.. code-block:: text

   SIGNOFF FAIL check_lane_eco (not signed off): 29 passed; failed: record
     error run: runs/signoff.csv has no row for check_lane_eco: run once with --record, and commit it
   SIGNOFF FAIL response_checker_eco (not signed off): 29 passed; failed: levels
     fail script_engine: no run of its own has judged this GDS
     fail check_lane: build/signoff/check_lane_eco/report.json says FAIL
   N/A   record       16 figures were written to runs/signoff.csv, not compared

Every check of the design passed at both levels: equivalence of the routed
lane with the patched RTL (``equiv``, ``rtl``), the frozen table (ports,
pins, pin order, outline, placement and clock tree of the lane; ports and
netlist of the top), the goals (cells added 222, removed 0, moved 0,
resized 10, nets rerouted 364), timing, DRC, LVS, power, drop, bench,
gate-level simulation, coverage (lines 100%, branches 99.76%) and mutants
(90% and 80%). What failed is the order of the runs. The lane's first run
had no recorded row, so ``record`` failed; the top's ``levels`` then read
that report, and found no run of the engine in this tree. The lane's run
with ``--record`` was started at the end of the session and stopped
unfinished, so ``runs/signoff.csv`` has the top's ECO row and not yet the
lane's.

.. list-table:: Project checks with the changed lane
   :header-rows: 1

   * - Check
     - Result
   * - scan shift (``make eco-scan-check``)
     - lane 2 of 2, top 12 of 12 chains
   * - four-state reset (``make eco-xcheck``)
     - lane 6 of 6, top 9 of 9
   * - flat timing, changed lane in all four places (``make eco-flat-timing``)
     - func SS setup +19.3 ps, hold +17.7 ps; func FF +222.2 ps and
       +7.9 ps; shift SS +548.4 ps; shift FF +796.9 ps; every session PASS
   * - targets (``make eco-targets``)
     - every check PASS; lane 58.7% routed, 5.2% SLVT
   * - equivalence (``make eco-equiv``)
     - EQUIVALENT

The lane's sign-off figures are setup +40.4 ps (func, SS) and hold +7.9 ps
(FF), against +46.1 ps and +7.9 ps frozen; the top's are +72.2 ps and
+10.2 ps, as frozen.

Next: one ``make signoff`` from a clean clone, which runs the frozen levels
and then ``signoff-eco`` in one tree, with the lane's ECO row recorded first.
