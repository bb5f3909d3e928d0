Write data without a port register (metal-eco-2)
================================================

The top's sign-off of the first layout (``metal-eco-signoff-1``) missed setup
by 36.1 ps from ``u_config_bus.cfg_req_wdata[0]`` to lane 1's
``cfg_req_wdata[0]`` pin. This record gives the cause, the change and the
layout stage's figures after it. The layout figures are the flow's
extraction at SS (setup) and FF (hold) from the stage's logs, 4 threads, in
the tree of ``release-1`` with the files of this change.

Cause
-----

The frozen lane gives ``cfg_req_wdata`` no load, so its view has no setup arc
there and the frozen top never timed these routes. The route to lane 1 runs
through eleven buffers and arrives 168 ps after the lane's clock pin, with
222 ps of slew. The write-data register of ``metal-eco-1`` was the spare
flip-flop ``spare_1_SDFHx1_0``, clocked 245 ps after the lane's clock pin at
SS, 92 um from the pin behind the spare buffer ``spare_1_BUFx2_1``.

To find what a layout change could recover, the lane's routed netlist and
sign-off parasitics were timed with the top's arrival and slew on the pin in
place of the lane's input delay and driving cell (a session of the
router's timer, not kept):

.. list-table::
   :header-rows: 1

   * - Case
     - Wire
     - Buffer
     - Setup of the flip-flop
     - Slack, without the top's 16.6 ps of reconvergence credit
   * - as routed
     - 17.9 ps
     - 48.7 ps
     - 30.6 ps
     - -55.3 ps
   * - the buffer removed, no wire, 222 ps at D
     - 0
     - 
     - 66.9 ps
     - -24.8 ps
   * - the buffer removed, no wire, 276 ps at D
     - 0
     - 
     - 73.4 ps
     - -31.4 ps

Without the buffer the flip-flop's setup grows with the slew at its D pin by
more than the buffer's delay saves, so no route of the pin's net, on M5 and
M6 or otherwise, meets with a register in group 1, and no spare group lies
nearer the pin (group 1 at 92 um is the nearest).

Change
------

The register unit takes the data bit from the pin in the cycle after the
request, straight into the mux in front of ``EXACT_CASE`` through the spare
inverter ``spare_1_INVx1_3``. The buffer and the flip-flop stay spares. The
configuration bus loads ``cfg_req_wdata`` only when it starts a request and
cannot start one while a request is active, so the bit is stable for two
cycles. The top's functional constraints for this design add a two-cycle
setup path to the four lanes' pins (``constraints/response_checker_metal_eco.sdc``,
and its flat form for flat timing). ``make wdata-hold-proof`` proves the hold
of the lanes' write data in the cycle after each request on the bus's RTL
(PDR, under a second, with a cover of a lane write request reached at step
3), and the proof fails on a copy of the bus that loads the data while a
request is active, at the hold assertion. A testbench assertion was tried first
and left out: the sign-off command's design check refuses a bench that
probes the design's inner nets. The lane's own
constraints keep one cycle from its port.

Result
------

.. code-block:: text

   metal eco edits: 23 spares used, 23 new nets, 39 nets with changed pins
   metal eco cells: 116036 against 116036 at the start, 64015 of them fill, 0 records differ
   metal eco timing eco func slow: setup 16.1 ps, hold 17.5 ps
   metal eco timing eco func fast: setup 117.4 ps, hold 8.1 ps
   metal eco spare spare_1_INVx1_3: setup 39.6 ps at SS, hold 64.4 ps at FF

.. list-table::
   :header-rows: 1

   * - Figure
     - ``metal-eco-1``
     - ``metal-eco-2``
   * - spare cells used
     - 24
     - 23
   * - nets with changed pins, all routed on M2 to M4
     - 40
     - 39
   * - worst setup at SS, the next flag's path
     - +18.9 ps
     - +16.1 ps
   * - ``cfg_req_wdata[0]`` to its first register, lane budget
     - +164.1 ps (to the write-data register, sign-off parasitics)
     - +39.6 ps (to ``EXACT_CASE``)
   * - ``cfg_rsp_rdata[0]``
     - +26.9 ps
     - +35.2 ps
   * - worst hold at FF (frozen paths)
     - +8.1 ps
     - +8.1 ps
   * - nets moved without a changed pin, wires added on M5 and M6
     - 0, 0
     - 0, 0

The top's setup check alone on the new views (``signoff run --only slack``)
gave +72.2 ps of setup and +10.2 ps of hold, and failed only on the pending
row of the miss, which is removed. The sign-off runs are in
``metal-eco-signoff-2``.
