Lane sign-off on a current netlist (check_lane-signoff-2)
=========================================================

The lane was synthesized again from the current RTL and laid out with the
fixes of ``check_lane-signoff-1`` (scan output buffers, the renamed tie net,
views from the routed database, 15 ps of setup margin). The whole run took
26 minutes on eight cores and failed on one check:

.. code-block:: text

   SIGNOFF FAIL check_lane (not signed off): 26 passed; failed: electrical
   fail slew/func/SS: 11 pins over; worst rebuffer782/A 0.3505 ns (at most 0.32)

The eleven pins are the loads of one x1 inverter in the buffer tree of
``scan_en``, which drives ten inverters (22.6 fF). Both modes hold ``scan_en``
by case analysis, so the layout tool's timer took the tree as constant, and
neither electrical nor timing repair looked at it. Sign-off checks slew on
constant nets too. The flow now repairs that tree once more after global
routing, with ``scan_en`` released for that step only (11 cells resized and
9 buffers added on the lane).

Hold passed but with little to spare: +1.5 ps at FF on input ports into scan
inputs and context registers, where the flow's own report gave more than its
margin of 12 ps. The difference comes from the register that the port
budgets count from, which the two timers pick from slightly different clock
arrivals. Flat timing adds 4 to 6 ps on top (see *Integration notes*), so
the partitions' hold margin went from 12 to 25 ps.

.. list-table::
   :header-rows: 1

   * - Item
     - check_lane-signoff-1
     - check_lane-signoff-2
   * - Setup slack, func, SS
     - +12.2 ps
     - +26.1 ps
   * - Hold slack, func, FF
     - +9.9 ps
     - +1.5 ps
   * - Slew over the limit
     - 20 pins
     - 11 pins
   * - Mutants caught, all and control
     - 26 of 30, 15 of 20
     - 27 of 30, 16 of 20
   * - Placed cells
     - 50,496
     - 50,371
   * - Clock insertion and skew at SS
     - 287 ps, 38.7 ps
     - 282 ps, 39.8 ps
