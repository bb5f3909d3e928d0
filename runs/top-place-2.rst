Scan chains and placement of the top (top-place-2)
==================================================

The top's own 3,482 flip-flops were plain DFFHQN in ``top-place-1``, and
``scan_out[1:0]`` were tied low. The top now takes the partitions' swap
(``flow/common/scan_swap.tcl`` after the floorplan), which also joins the SE
pin of the 94 inferred clock gates to ``scan_en``, and a stitch of its own
after the first global placement (``flow/response_checker/scan_stitch.tcl``).
The partitions' chains stay joined to ``scan_in[11:2]`` and
``scan_out[11:2]`` as in the netlist.

The stitch sorts the top's registers by clock branch. 145 sit behind the AXI
clock gate (``u_axi_clock.u_axi_clock_gate.u_icg``), the rest on the core
branch. Chain 0 takes the northern half of the core registers. Chain 1 takes
the other core registers, then a lockup latch (``DLLx1``, open while its clock
is low, clocked from the last core register), then the AXI registers, so the
chain changes branch once. Each part is toured north through its western half
and back south through its eastern half, and cut next to its port, so both
ends of each chain lie near the top's scan ports. Neither chain ends on a
synchronizer's first stage. The flow had left the unread ``scan_in[1:0]`` and
the tied ``scan_out[1:0]`` without port buffers, so the stitch gives each of
them a ``BUFx2`` beside its pin.

.. code-block:: text

   scan: chain 0 has 1741 flip-flops, from tpl_data\[7\]$_DFF_P_ to u_event_merge.g_queue\[2\].u_queue.entries\[482\]$_DFFE_PP_
   scan: chain 1 changes clock branch after u_config_bus.cfg_req_addr\[7\]$_DFFE_PP_, through scan_lockup_1
   scan: 3482 flip-flops in two chains, 145 of them on the AXI branch, 1 lockup latches

The setup repair after placement moved from the flow's separate step
``3_6_place_repair_timing`` into detailed placement
(``flow/common/post_detail_place.tcl``, as in the partitions), because the
clock tree step reads ``3_place.odb`` and did not see the separate step's
result.

The run used the partitions' views of ``build/check_lane/abstract`` and
``build/script_engine/abstract`` as written from the routed partitions with
their extracted parasitics and the tree marked as built. The engine now
drives ``tx_data[35:28]``, its view has their arcs, and the flow's log check
passes. An earlier pass on views written the same way in a scratch folder
gave chains of the same lengths and +123.5 ps.

.. list-table:: Slow corner after the placement's repair, ideal clocks at the top
   :header-rows: 1

   * - Run
     - Views
     - WNS (ps)
     - TNS (ps)
     - Hold, fast (ps)
     - Top cell area (um2)
     - Utilization of the L
   * - ``top-place-1``
     - placed partitions
     - +50.2
     - 0
     - +1.9
     - 2,551
     - 67.6%
   * - ``top-place-2``
     - routed partitions
     - +127.5
     - 0
     - +5.0
     - 2,777
     - 67.8%

The floorplan check passed 24 of 24 items.

The scan shift check at the top (``make -f tools/scan_check.mk
scan-check-response_checker SCAN_CHECK_STAGE=6_final``) shifts all twelve
chains through the routed top and the partitions' routed netlists: chains 0
and 1 of 1,741 stages, the engine's of 1,314 and 1,313 and the lanes' of
6,396, all passed. The chain list joins the top's own order with each
partition's, under the top port that feeds it. On a copy of the top netlist
whose lockup latch takes a constant in place of the last core register, it
failed as it should:

.. code-block:: text

   scan shift: chain 1, cycle 1742: scan_out is 1, expected 0
   scan shift: chain 1, 1741 stages, failed with 2611 wrong bits
   scan shift check: 11 passed, 1 failed

The first run on a routed netlist stopped in the build
(``Cannot find file containing module: 'DLLx2_ASAP7_75t_SL'``), because the
hold repair after routing had resized the lockup latch. The check now models
every drive of it. The passing run above is on the routed database of
``top-route-1``, the failing one on a routed netlist of the scratch pass.

The simulation checks order and connection only, at zero delay, so it does
not show whether the lockup latch is needed. The tree places the AXI branch
within 8 ps of the core branch (``runs/top-cts-1.rst``), and the latch covers
up to half a shift period.
