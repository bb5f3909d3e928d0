Metal-only ECO on the header-name ECO's routed lane (metal-eco-1)
=================================================================

The layout stage ``make metal-eco`` connects 24 spare cells of groups 1 and 2
into the routed lane of the header-name ECO (``release-1`` tree) to build
``COMPARE_CONTROL.EXACT_CASE``, and routes the 40 nets whose pins change with
every other net's wires held. This record gives the trials that set the plan
of *Metal-only ECO*, section *The change*, and the figures of the stage that
make runs. Every figure is the flow's extraction at SS (setup) and FF
(hold), 8 threads or fewer, from the stage's logs.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Setup, func, SS
     - Hold, func, FF
     - Cause or result
   * - 1
     - the reviewed plan's first form: ``EXACT_CASE`` and all gates in group 1,
       flag gates after the flag buffers, plain incremental route
     - -16.5 ps
     - +0.6 ps
     - the next flag through a gate 30 um away, ``EXACT_CASE`` from group 1,
       and the port straight into the write-data flip-flop
   * - 2
     - flag gates after the buffers, wires of other nets held
     - -196.8 ps
     - 
     - ``EXACT_CASE`` drove an 80 um wire to group 1 and its inverter four
       loads
   * - 3
     - ``EXACT_CASE`` in group 2 with a buffer to group 1, next flag still
       behind its buffer
     - -9.9 ps
     - 
     - the detour from the buffer to the gate and back
   * - 4 (``metal-eco-trial-port-decode``)
     - offset 7 decoded at the register inputs in group 3 and registered
     - -72.1 ps
     - +15.7 ps
     - the port budget counts the input delay from a register's clock latency
       and leaves about 120 ps from the pin, which 121 um of wire and five
       gate levels exceed
   * - 5, the stage that make runs
     - flag gates between the flag registers and their buffers in group 2,
       ``EXACT_CASE`` in group 2, a buffer on the write-data input and on the
       read data back, changed nets on M2 to M4 with other nets held
     - +18.9 ps
     - +8.1 ps
     - every changed path met; the worst is the next flag's

Trial 4's worst path, from the port to the registered decode:

.. code-block:: text

   800.0 1103.1 v input external delay
    63.9 1279.8 v hold9522/Y (BUFx2_ASAP7_75t_R)       21.9 fF, 137 ps slew
    75.4 1355.2 ^ spare_3_NOR2x1_0/Y (NOR2x1_ASAP7_75t_L)
         1439.3   data arrival time
         1367.2   data required time
          -72.1   slack (VIOLATED)

A plain incremental route (trials 1 and early trials of 5) moved the wires of
two nets that the change does not touch, one of them the register unit's
clock net ``clknet_leaf_65_clk``. Routing the changed nets in a session of
their own, with every other net made special and held, moved none.

Result
------

.. code-block:: text

   metal eco edits: 24 spares used, 24 new nets, 40 nets with changed pins
   metal eco cells: 116036 against 116036 at the start, 64015 of them fill, 0 records differ
   metal eco timing eco func slow: setup 18.9 ps, hold 17.5 ps
   metal eco timing eco func fast: setup 117.4 ps, hold 8.1 ps
   metal eco timing eco shift slow: setup 4690.6 ps, hold 17.5 ps
   metal eco timing eco shift fast: setup 4825.2 ps, hold 8.1 ps

.. list-table:: Timing against the header-name ECO's routed lane
   :header-rows: 1

   * - Mode and corner
     - Setup, before
     - Setup, after
     - Hold, before
     - Hold, after
   * - func, SS
     - +27.5 ps
     - +18.9 ps
     - +17.5 ps
     - +17.5 ps
   * - func, FF
     - +117.3 ps
     - +117.4 ps
     - +8.1 ps
     - +8.1 ps
   * - shift, SS
     - +4691.3 ps
     - +4690.6 ps
     - +17.5 ps
     - +17.5 ps
   * - shift, FF
     - +4825.1 ps
     - +4825.2 ps
     - +8.1 ps
     - +8.1 ps

.. code-block:: text

   nets with changed connections: 40
   nets with changed wires: 40 (0 of them with unchanged connections)
   layer    nets   removed     added
   M2         40       287       651
   M3         40       179      1041
   M4         31        70       564
   V4          4        15         0
   M5          4        35         0
   V5          1         5         0
   M6          1         8         0
   layers unchanged: Pad V6 M7 V7 M8 V8 M9 V9

Routing left no violation after the route and after the checks of the
finishing session. The lane's worst slew is 292 ps, at
``spare_1_NAND2x1_2/A`` on the reset register's output, against 320 ps. The
true reset from the frozen inverter ``net1649`` moved the worst to 288 ps on
another tap and was not kept. The lane's LEF equals the header-name ECO's
but for the order of its supply pins, and ``cfg_req_wdata[0]`` now carries
14.5 fF.

The stage's own checks were each seen to stop on a bad input: the cell
record against the start, the structure queries that find the frozen nets,
the splice of the routed nets and the wire comparison.
