Header-name ECO on the routed lane (check_lane_eco-1)
=====================================================

The first layout stage of the ECO copied the changed registers' fan-in from
the patched lane's synthesis into the frozen routed lane. Its best patch
(1,174 cells added, 675 removed) routed clean but was not equivalent to the
patched RTL, and missed setup by 333 ps, since it replaced the frozen byte
chain, which the flow's repair had rebuilt, with about 20 unoptimized gate
levels. This record gives the rectification that replaced it, on commits
e10dd4e (tools) and 77c7b51, and its figures on the frozen lane of
``make-signoff-3``.

Finding the compares
--------------------

Only bit 5 of each of the 36 byte equalities changes. ``scripts/eco_rectify.py``
simulates the frozen routed netlist with the comparator's registers set to
4,096 random patterns (``offset_hot`` one-hot, two-hot or sparse) and looks
for the net that equals bit 5 of the received byte against bit 5 of the
template byte as the RTL selects it:

.. code-block:: text

   0 0 _15871_ differ XOR2x2_ASAP7_75t_SL 1 OA21x2_ASAP7_75t_R
   1 1 _16001_ agree AO32x1_ASAP7_75t_L 1 AO21x1_ASAP7_75t_R
   7 7 _16162_ agree XNOR2x2_ASAP7_75t_R 1 AO21x1_ASAP7_75t_R
   fold cells 165, input buffers 21, compare gates 36, cells added 222, registers swapped to SLVT 10

Every pair had exactly one such net, each read by one gate of its equality.
On a bad input, the patched lane's own synthesis, whose compares already
fold, the script stops:

.. code-block:: text

   eco_rectify: byte 0 against template byte 0: 0 nets compare bit 5, one expected

The fold gate goes on that net: ``AO21`` where the net is true when the bits
agree, ``OA21`` where it is true when they differ.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Setup, func, SS (flow)
     - Cause or result
   * - 3
     - fold synthesized for area (output delay 700 ps)
     - -67.8 ps
     - the flag input of the compare gates: ``offset[4]`` has a 175 ps
       clock-to-output at fanout 17, then 7 fold levels (320 ps)
   * - 4
     - fold synthesized for delay (output delay 900 ps), a buffer on each
       register output with three or more fold loads
     - +3.0 ps
     - the flag path still sets the slack, from the late clock of the
       offset registers (a gated branch, 300 ps against 120 ps at the
       capturing clock gate)
   * - 5
     - as 4, offset and start registers swapped to SLVT (same footprint)
     - +27.5 ps
     - kept; ``make eco`` runs it

At each compare gate of trial 3, the compare input had +45 ps or more and
the flag input set the slack (worst pair ``eco_compare_1_1``: ``A1`` -67.8
ps, ``A2`` +21.7 ps, ``B`` +62.0 ps), so the byte chain itself takes the
extra gate with room to spare.

Result
------

.. list-table:: Frozen lane and ECO lane
   :header-rows: 1

   * - Figure
     - Frozen
     - ECO
   * - setup, func, SS (sign-off)
     - +46.1 ps
     - +40.4 ps
   * - hold, func and shift, FF (sign-off)
     - +7.9 ps
     - +7.9 ps
   * - cells added, removed, resized, moved (layout stage)
     -
     - 222, 0, 10, 0
   * - nets with changed pins (layout stage)
     -
     - 327
   * - routing violations after the route and after fill
     -
     - 0 and 0
   * - utilization (``report_design_area``)
     - 58.6%
     - 59%
   * - equivalence with the patched RTL (the equivalence tool, sign-off ``equiv`` and
       ``rtl``)
     -
     - equivalent

The worst setup path of the changed lane at sign-off runs from
``u_compare.b_data[5]`` through a compare gate (``eco_compare_1_1``, 46 ps)
and the byte chain to the enable of A's clock gate.

Not done: the spare groups were not used, and no metal-only variant was
tried.
