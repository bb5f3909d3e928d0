Sign-off of the metal-only ECO (metal-eco-signoff-1)
====================================================

The sign-off command ran on ``check_lane_metal_eco`` and
``response_checker_metal_eco`` in the tree of ``release-1`` (commit
2f5b310's databases of the frozen design and the header-name ECO), with the
metal-only ECO's files of commit 661e836: the layout of ``metal-eco-1``, the
patched lane's synthesis as ``files.synth``, and the changed lane's views and
the top's GDS merged again with it. Release bars were not applied, and these
runs are no release.

Lane
----

.. code-block:: text

   SIGNOFF PASS check_lane_metal_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

This is the second whole run, made with ``--record`` (``-j 5``), which wrote
the lane's first rows in ``runs/signoff.csv``. The first whole run (``-j 8``)
passed every check but ``record``, which had no row yet, with the same
figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Changed lane
     - Header-name ECO's lane (``release-1``)
   * - setup, func, SS
     - +31.7 ps
     - +40.4 ps
   * - hold, FF (func and shift)
     - +7.9 ps
     - +7.9 ps
   * - setup, func, FF; hold, SS
     - +119.6 ps; +17.8 ps
     - +120.4 ps; +17.8 ps
   * - cells added, removed, moved, resized
     - 0, 0, 0, 0 (goals: 0)
     - 
   * - nets rerouted
     - 40 (goal: at most 40)
     - 
   * - base layers, placement, ports, pins, pin order, outline, clock tree
     - 0 changes against the header-name ECO's routed lane
     - 
   * - cells placed, cell area, utilization
     - 49,353; 8,719.2 um2; 58.7%
     - 49,353; 8,719.2 um2; 58.7%
   * - power (workload, TT)
     - 13.64 mW
     - 13.63 mW
   * - static drop
     - 0.303%
     - 0.303%
   * - bench: ingress, template latency, context loop
     - 217.69 Gb/s, 9 cycles, 4 cycles
     - 217.69 Gb/s, 9 cycles, 4 cycles
   * - coverage: lines, branches
     - 100%, 99.76% (414 of 415)
     - 100%, 99.76%
   * - mutants: all, control
     - 90% (27 of 30), 80% (16 of 20)
     - 90%, 80%

The bench ran its 15 runs, the header-name ECO's list with the directed
exact-case runs of the bench patch. The surviving mutants lie in
``lane_fetch`` and ``lane_context`` of the frozen lane, and none of the draw
fell in the change. ``equiv`` proved the routed lane equal to the patched
lane's synthesis, and ``rtl`` to the patched RTL.

Top
---

The whole run of ``response_checker_metal_eco`` (``-j 8``, ``--record``)
failed ``slack`` on one endpoint:

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 147 s
         fail setup/func/SS: -0.036122 ns (at least 0), u_config_bus.cfg_req_wdata[0]$_DFFE_PP_/QN to u_lane_1/cfg_req_wdata[0]; 1 of 9796 endpoints miss, by 0.03612 ns in all

.. code-block:: text

   0.6649 v u_config_bus.cfg_req_wdata[0]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
   0.7619 ^ _12174_/Y (INVx2_ASAP7_75t_R)        24.1 fF
   ...      eleven buffers across the top
   1.6003 ^ load_slew14271/Y (BUFx2_ASAP7_75t_R)  25.6 fF
   1.6288 ^ u_lane_1/cfg_req_wdata[0] (check_lane)
   1.4606 ^ u_lane_1/clk (check_lane)
   0.1505   library setup time
   1.5927   data required time

In the frozen lane ``cfg_req_wdata`` has no load, so its views carry no
setup arc and the top never timed these nets. The changed lane's write-data
register takes bit 0 over 92 um of wire and a buffer, so its view asks for
150.5 ps of setup at the pin, and the top's frozen route of bit 0 to lane 1,
the longest of the four, arrives 36.1 ps late. The lane's own run meets its
port budget on this input, since the budget does not reach the top's route.
The miss stands in ``signoff/pending``. Two fixes are open: the write-data
register without its hold buffer and with the pin's net routed on M5 and M6,
which may not recover 36 ps; or the bit taken one cycle later with a
multicycle path, since the top holds ``cfg_req_wdata`` from one request to
the next, which changes the RTL patch and needs a testbench assertion.

The run ended:

.. code-block:: text

   FAIL  levels       0 of 2 items passed, 0 s
         fail script_engine: no run of its own has judged this GDS; see 'signoff help levels'
         fail check_lane: build/signoff/check_lane_metal_eco/report.json says FAIL
   SIGNOFF FAIL response_checker_metal_eco (not signed off): 28 passed; failed: slack, levels; not applicable: antenna, rebuilt, faults, record

``levels`` failed on this tree's history, not on the layout: the engine's
GDS in this tree was streamed again by ``handoff-2`` after its sign-off run,
and the lane's run in the default folder is the first one, which failed only
``record``; its passing run went to a folder of its own. A clean ``make
signoff`` runs both partitions in the same tree first. The top's figures were
written to ``runs/signoff.csv`` by ``--record`` and not committed, since the
top does not pass. Every other check passed, among them ``drc`` (420 of 2,100
windows, 0 markers outside the stock rules), ``frozen`` (ports and netlist
unchanged), ``lvs``, ``ir`` and ``rtl``; hold at FF is +10.2 ps. The project's scan shift check with the changed lane passed
(lane 2 chains, top 12), and so did the four-state check (lane 7 items,
among them the read of every lane offset after reset, top 9). Flat timing
and the target checks with the changed lane were not run.

Equivalence tool
----------------

The equivalence tool proved the patched lane's synthesis equal to the
patched RTL in about a minute. On the routed lane against the patched RTL it
ended without a proof: first after its 1,200 s budget (1,045 s of search,
``INCONCLUSIVE``), then with the header-name ECO's synthesis hints, then with
the two new registers renamed to the RTL's names in the proof's copy of the
netlist, and last with a budget of 3,600 s, each time with every output
listed as not shown equal and no trace. The routed netlist differs from the
header-name ECO's, which the tool proves equal to its RTL in 21 s, by the 29
instances of the change alone. The routed lane's equality to the patched RTL
therefore rests on sign-off's ``equiv`` and ``rtl`` checks and on the
tool's proof of the synthesis; the tool's direct proof is open.

DRC windows of the change
-------------------------

The deck runs on 45 of the lane's 225 windows a draw. The sign-off run's own
draw and seven more (``--seed`` 2 to 8, ``--only drc``, own ``--out``) each
passed with 0 markers outside the stock rules. ``scripts/drc_windows.py``
lists the windows that the 40 changed nets' old and new wires cross and
those that the draws checked:

.. code-block:: text

   crossed 48, checked 36, left 12: 8,10 10,1 10,3 10,4 10,6 10,9 11,0 11,1 13,2 13,3 14,1 14,3

Windows are named by column and row of 9.533 um by 9.504 um from the die's
origin. The script exits 1 while a crossed window is left unchecked, as it
did on the sign-off run's draw alone (9 of 48 checked) and on all eight. The
12 windows left lie in the east columns, around the register unit, and were
not drawn.
