Top sign-off (response_checker-signoff-2)
=========================================

The whole sign-off run of the routed top of ``top-route-2``, on commit
f7a626a, after the partitions' passing runs ``check_lane-signoff-4`` and
``script_engine-signoff-3``: ``signoff run signoff/response_checker.toml -j
12 --record``, 40 minutes, of which DRC took 37 (420 windows). Its figures
are in ``runs/signoff.csv``.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       13 of 13 items passed
   PASS  gatesim      24 of 24 items passed, 404 s
   PASS  routing      6 of 6 items passed, 486 s
   PASS  power        3 of 3 items passed, 551 s
   PASS  ir           2 of 2 items passed, 761 s
   PASS  mutants      2 of 2 items passed, 872 s
   PASS  lvs          7 of 7 items passed, 1026 s
   PASS  drc          3 of 3 items passed, 2242 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS response_checker: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, SS
     - +77.4 ps, lane 1's ``scan_out[0]`` to ``scan_out[6]`` (the
       partitions through their views)
   * - setup slack, func, FF
     - +256.4 ps
   * - hold slack, func and shift, FF
     - +18.3 ps, a scan link in ``u_ingress``
   * - hold slack, func and shift, SS
     - +48.5 ps
   * - setup slack, shift, SS
     - +576.4 ps
   * - static IR drop (limit 1.5%)
     - 1.26% on VDD at the engine's node, 1.16% on VSS at lane 0's node
   * - power (workload, TT)
     - 88.22 mW for the block, of which the partitions 82.08 mW (four lanes
       at 13.66, the engine at 27.44 from their own runs) and the top's
       own cells 6.14 mW
   * - cells after synthesis, placed cells
     - 11,100 (buffers and ties aside; limit 27,000), 26,808 without
       filler, decap and taps
   * - routing, DRC, LVS
     - 0 violations, 0 markers of 258 rules, 0 shorts and 0 opens of
       28,326 nets
   * - clock skew at the top's registers, port registers
     - 29.5 ps (limit 60), 24.7 ps from the mean (limit 58.8)
   * - goals
     - ingress 217.69 Gb/s (at least 217), template latency 9 cycles (at
       most 12), context loop 4 cycles (at most 6)

Flat timing on this run's and the partitions' runs' netlists and
parasitics passed in both modes at SS and FF (*Integration notes*, *Flat
timing*): setup +29.3 ps and hold +18.3 ps at worst. The memories have
typical views only, derated by 10% at the slow and fast corners, so every
timing figure through a memory is an estimate; so is every figure at the
top that goes through a partition's view rather than its netlist.
