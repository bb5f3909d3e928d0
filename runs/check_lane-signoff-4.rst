Lane sign-off on the routed hold repair (check_lane-signoff-4)
==============================================================

The lane of ``check_lane-signoff-3`` was laid out again with the hold repair
on the routed layout (functional mode, 10 ps, 82 buffers), on commit
5873636, for the reason given in ``script_engine-signoff-2``, and run whole
with ``signoff run signoff/check_lane.toml -j 8 --record`` in 28 minutes.
This run replaces ``check_lane-signoff-3`` as the lane's sign-off; its
figures are in ``runs/signoff.csv``.

.. code-block:: text

   PASS  size         2 of 2 items passed, 41 s
   PASS  equiv        6 of 6 items passed, 156 s
   PASS  lvs          7 of 7 items passed, 171 s
   PASS  slack        36 of 36 items passed, 228 s
   PASS  routing      6 of 6 items passed, 919 s
   PASS  clocks       10 of 10 items passed, 1326 s
   PASS  drc          3 of 3 items passed, 1442 s
   PASS  gatesim      24 of 24 items passed, 1508 s
   PASS  power        3 of 3 items passed, 1578 s
   PASS  mutants      2 of 2 items passed, 1636 s
   PASS  ir           2 of 2 items passed, 1646 s
   SIGNOFF PASS check_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - check_lane-signoff-3
     - check_lane-signoff-4
   * - setup slack, func, SS
     - +29.3 ps
     - +7.8 ps, ``scan_in[1]`` to the first flip-flop of chain 1
   * - setup slack, func, FF
     - +106.7 ps
     - +107.2 ps
   * - hold slack, func and shift, FF
     - +0.6 ps
     - +11.0 ps
   * - hold slack, func and shift, SS
     - +29.7 ps
     - +39.2 ps
   * - setup slack, shift, SS
     - +4,716 ps
     - +4,709 ps
   * - placed cells (without filler, decap and taps)
     - 58,427
     - 58,509
   * - cell area, utilization
     - 9,441 um2, 62.3%
     - 9,442 um2, 62.3%
   * - routing, DRC, LVS
     - 0, 0, 0
     - 0 violations, 0 markers of 258 rules, 0 shorts and 0 opens of
       59,688 nets
   * - power (workload, TT)
     - 13.66 mW
     - 13.66 mW, of which 0.30 mW leakage
   * - static IR drop (limit 1.0%)
     - 0.30% VDD, 0.26% VSS
     - 0.31% VDD, 0.26% VSS
   * - clock skew at the registers (limit 60 ps)
     - 26.0 ps
     - 26.0 ps

The lane's setup now binds on the scan input path, which the routed repair
delayed for hold; it is timed in functional mode against the 941 ps scan
port budget, where ``scan_en`` is low and the path carries no data.
