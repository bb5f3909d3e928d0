Lane sign-off, first full pass (check_lane-signoff-3)
=====================================================

The lane was built from a clean build folder on commit 7270f92 with the
frozen RTL (a671712): synthesis, then ``make views`` (layout to GDS and the
views, 28.08 ps of setup slack in the flow's final report), then the whole
sign-off run, ``signoff run signoff/check_lane.toml -j 8 --record``, in 30
minutes. Its figures are in ``runs/signoff.csv``.

.. code-block:: text

   PASS  placement    4 of 4 items passed, 38 s
   PASS  lvs          7 of 7 items passed, 220 s
   PASS  equiv        6 of 6 items passed, 267 s
   PASS  electrical   13 of 13 items passed, 278 s
   PASS  slack        36 of 36 items passed, 281 s
   PASS  routing      6 of 6 items passed, 925 s
   PASS  drc          3 of 3 items passed, 1416 s
   PASS  clocks       10 of 10 items passed, 1529 s
   PASS  gatesim      24 of 24 items passed, 1558 s
   PASS  mutants      2 of 2 items passed, 1709 s
   PASS  power        3 of 3 items passed, 1721 s
   PASS  ir           2 of 2 items passed, 1800 s
   SIGNOFF PASS check_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, SS
     - +29.3 ps
   * - setup slack, func, FF
     - +106.7 ps
   * - hold slack, func and shift, FF
     - +0.6 ps, ``scan_in[1]`` to the scan input of the first flip-flop
       of chain 1
   * - hold slack, func, SS
     - +29.7 ps
   * - setup slack, shift, SS
     - +4,716 ps
   * - placed cells, utilization
     - 58,427 without filler, decap and tap cells (39,443 after synthesis,
       the rest spare cells and clock, repair and hold buffers), 62.3% of
       the core
   * - cell area, memory area
     - 9,441 um2, 2,809 um2
   * - routing, DRC, LVS
     - 0 violations, 0 markers of 258 rules, 0 shorts and 0 opens of
       59,606 nets
   * - power (workload, TT)
     - 13.66 mW, of which 0.30 mW leakage
   * - static IR drop
     - 0.30% on VDD, 0.26% on VSS (limit 1.0%)
   * - clock skew at the registers
     - 26.0 ps (limit 60)

Hold is met with less than a picosecond at the scan input port, although
the flow repairs hold to 25 ps. Sign-off counts the port's minimum input
delay from the mean clock arrival of the registers at the ports, which the
flow's constraints do not model the same way. At the top this input is
driven by the top's own scan port buffers, and flat timing gives the path
its real arrival (*Integration notes*, *Flat timing*).

The engine's run on the same commit missed hold on the same kind of path
(``script_engine-signoff-2``), and both partitions were laid out again with
a hold repair on the routed layout; ``check_lane-signoff-4`` replaces this
run as the lane's sign-off.
