Engine sign-off on the routed hold repair (script_engine-signoff-3)
===================================================================

The engine of ``script_engine-signoff-2`` was laid out again with the hold
repair on the routed layout (functional mode, 10 ps, 8 buffers), on commit
5873636, and run whole with ``signoff run signoff/script_engine.toml -j 8
--record`` in 11 minutes. Its figures are in ``runs/signoff.csv``.

.. code-block:: text

   PASS  size         2 of 2 items passed, 24 s
   PASS  slack        36 of 36 items passed, 50 s
   PASS  lvs          7 of 7 items passed, 68 s
   PASS  clocks       10 of 10 items passed, 148 s
   PASS  routing      6 of 6 items passed, 360 s
   PASS  power        3 of 3 items passed, 539 s
   PASS  gatesim      24 of 24 items passed, 624 s
   PASS  ir           2 of 2 items passed, 626 s
   PASS  drc          3 of 3 items passed, 635 s
   PASS  mutants      2 of 2 items passed, 677 s
   SIGNOFF PASS script_engine: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, SS
     - +6.0 ps, ``scan_in[1]`` to the first flip-flop of chain 1
   * - setup slack, func, FF
     - +88.9 ps
   * - hold slack, func and shift, FF
     - +21.7 ps
   * - hold slack, func and shift, SS
     - +36.1 ps
   * - setup slack, shift, SS
     - +4,633 ps
   * - cells after synthesis, placed cells
     - 8,777 (buffers and ties aside; limit 54,000), 14,604 without filler,
       decap and tap cells
   * - cell area, memory area, utilization
     - 2,104 um2, 8,331 um2, 54.9% of the core
   * - routing, DRC, LVS
     - 0 violations, 0 markers of 258 rules, 0 shorts and 0 opens
   * - power (workload, TT)
     - 27.44 mW, of which 0.91 mW leakage
   * - static IR drop
     - 0.33% on VDD, 0.63% on VSS (limit 1.0%)
   * - clock latency, skew at the registers
     - 295 ps (sign-off's ``clock_latency_ns``), 24.5 ps (limit 60)
