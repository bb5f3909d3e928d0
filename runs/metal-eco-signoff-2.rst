Sign-off of the metal-only ECO without the write-data register (metal-eco-signoff-2)
===================================================================================

The sign-off command ran on ``check_lane_metal_eco`` and
``response_checker_metal_eco`` in the tree of ``release-1`` (commit
2f5b310's databases of the frozen design and the header-name ECO), with the
metal-only ECO's files as in commit 8eac5e1 (the design, constraints and
configurations are those of 62db9a5): the layout of ``metal-eco-2``, the
patched lane's synthesis as ``files.synth``, and the changed lane's views and
the top's GDS merged again with it. Both runs used ``--record``, which wrote
their rows in ``runs/signoff.csv``. Release bars were not applied, and these
runs are no release.

Lane
----

.. code-block:: text

   SIGNOFF PASS check_lane_metal_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``metal-eco-signoff-2``
     - ``metal-eco-signoff-1``
   * - setup, func, SS
     - +28.7 ps
     - +31.7 ps
   * - hold, FF (func and shift)
     - +7.9 ps
     - +7.9 ps
   * - setup, func, FF; hold, SS
     - +119.5 ps; +17.8 ps
     - +119.6 ps; +17.8 ps
   * - cells added, removed, moved, resized
     - 0, 0, 0, 0 (goals: 0)
     - 0, 0, 0, 0
   * - nets rerouted
     - 39 (goal: at most 39)
     - 40 (goal: at most 40)
   * - base layers, placement, ports, pins, pin order, outline, clock tree
     - 0 changes against the header-name ECO's routed lane
     - the same
   * - cells placed, cell area, utilization
     - 49,353; 8,719.2 um2; 58.7%
     - the same
   * - power (workload, TT); static drop
     - 13.64 mW; 0.303%
     - 13.64 mW; 0.303%
   * - bench: ingress, template latency, context loop
     - 217.69 Gb/s, 9 cycles, 4 cycles
     - the same
   * - coverage: lines, branches
     - 100%, 99.76%
     - 100%, 99.76%
   * - mutants: all, control
     - 90%, 80%
     - 90%, 80%

The worst setup path runs from the next line's flag register
``u_compare.b_tail_flags[50]`` through its spare OR2 to the comparator's
clock-gate enable. The bench ran its 15 runs, and the surviving mutants lie
in the frozen ``lane_fetch`` and ``lane_context``. ``equiv`` proved the
routed lane equal to the patched synthesis, and ``rtl`` that synthesis equal
to the patched RTL. The default DRC draw (45 of 225 windows) had 0 markers
outside the stock rules.

The equivalence tool, run by ``make metal-eco-equiv``, proved the patched
synthesis equal to the patched RTL and the routed lane equal to that
synthesis, read as the golden, each in under a minute. The direct proof of
the routed lane against the RTL stayed inconclusive, as in
``metal-eco-signoff-1``, also with the reset named (4 cycles, 1,500 s) and
with registers that no reset sets chosen after it: the routed lane keeps the
register names of the header-name ECO's synthesis, and the tool found no
relation between them and the patched RTL's. With the write-data inverter of
the routed netlist swapped for a buffer, the second proof gave
``NOT-EQUIVALENT``.

Top
---

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 1419 s
   PASS  drc          3 of 3 items passed, 6561 s
   PASS  levels       2 of 2 items passed, 0 s
   figures: ... setup_slack_ns=0.072248 hold_slack_ns=0.010219 timed_endpoints=19962 exceptions=8 excepted_endpoints=16 max_delays_ns=1.176 multicycles=3
   SIGNOFF PASS response_checker_metal_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The top's functional mode reads ``constraints/response_checker_metal_eco.sdc``
besides its own constraints, so the four lanes' ``cfg_req_wdata[0]`` pins
have two cycles of setup, which the ``exceptions`` check finds matched and
commented. Its worst setup path is the frozen top's own, from ``rst_n`` to
the core reset synchronizer, and equals the header-name ECO's.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``response_checker_metal_eco``
     - ``response_checker_eco`` (``release-1``)
   * - setup, func, SS
     - +72.2 ps
     - +72.3 ps
   * - hold, FF (func and shift)
     - +10.2 ps
     - +10.2 ps
   * - exceptions, endpoints excepted
     - 8, 16
     - 6, 8
   * - power (workload, TT)
     - 88.32 mW
     - 88.31 mW
   * - static drop
     - 1.26%
     - not compared here
   * - coverage: lines, branches; mutants: all, control
     - 100%, 99.86%; 86.7%, 90%
     - not compared here

``frozen`` found the top's ports and netlist unchanged against the frozen
routed netlist. ``levels`` passed on the partitions' runs of the same tree:
``check_lane_metal_eco`` of this record and a new run of ``script_engine``
(SIGNOFF PASS, 29 passed, made because the engine's GDS in this tree had been
streamed again by ``handoff-2``). The DRC deck ran on 420 of the top's 2,100
windows with 0 markers outside the stock rules.

Project checks with the changed lane
------------------------------------

The four-state check passed (lane 7 items, among them reads of offsets 0 to
9 after reset, top 9), the scan shift check passed (lane 2 chains, top 12),
and ``make wdata-hold-proof`` passed.

Flat timing with the changed lane in all four places (``make
metal-eco-flat-timing``, both netlists with the sign-off runs' parasitics,
the flat constraints with the two-cycle path through the lanes' pins) passed
every session:

.. code-block:: text

   run          setup (ps)      TNS (ps)  ends  hold (ps)      TNS (ps)  ends
   func SS            19.3            0.0      0       17.7            0.0      0
   func FF           222.2            0.0      0        7.9            0.0      0
   shift SS          548.4            0.0      0       17.7            0.0      0
   shift FF          796.9            0.0      0        7.9            0.0      0

The header-name ECO's flat timing read +19.2 ps at func SS in ``release-1``.
``make metal-eco-targets`` passed every target: the lane's utilization
55.6% placed and 58.7% final (at most 60%), SLVT shares of 5.2%, 1.3% and
7.1%, channels, pin sides and the clock trees as before.

DRC windows of the change
-------------------------

The deck runs on 45 of the lane's 225 windows a draw. Besides the lane run's
own draw, 41 draws of ``--only drc`` with their own ``--out`` ran on this
layout, seeds 2 to 23 and 26 to 45, each at ``-j 3``, and each passed with 0
markers outside the stock rules. ``scripts/drc_windows.py`` on the
header-name ECO's routed DEF, this DEF, the 39 changed nets and the 42
draws' folders:

.. code-block:: text

   windows of 9.533 x 9.504 um, 15 x 15; changed nets 39
   crossed 48, checked 48, left 0:

The last window left, 14,3, fell in the draws of seeds 35 and 45. Every
window that a changed wire crosses, old or new, has been checked once.
