Routing and finish of the top (top-route-1)
===========================================

The top of ``top-place-2`` and ``top-cts-1`` was routed on M2 to M7, with
antenna repair after global and detailed routing, filler and decap cells
between the taps, and merged with the partitions' routed GDS. The views and
the partitions' GDS are the project's own, written from the routed
partitions. The run is ``make -f tools/pnr_top.mk place-response_checker``,
then ``cts-``, ``route-`` and ``finish-response_checker``, and
``ir-response_checker TOP_STAGE=6_final``.

Global routing repaired long wires with 5,556 buffers and hold with 1,634
more. Its last congestion report holds three gcell edges one track over
capacity, which detailed routing resolved. No antenna violation was found
after either routing step, so no diode was placed.

Two changes came from a first pass of this stage on views of the same
routed partitions written in a scratch folder.

The drop estimate on that first routed top gave 2.23% on VSS against the
top's 1.5%. The worst nodes were all on row 0 of the lower spine, along the
south die edge, where hold buffers of the south-edge ports had gathered. The
top's rows filled the whole box, so the outer rail of the first row lay on
the die's edge, half outside it, and no M5 strap reached down to it; the
cells on it were fed along 50 um of M1 and M2 rail from a single via. The
first and last rows of the box are now left out (``rows.tcl``), so every rail
lies inside the die under the straps. The same pass showed that the estimate
counted filler and decap cells as top cells and so gave the partitions a
third of their power (31.1 mW); it counts logic cells only now.

That pass also kept only +5.3 ps of hold at the fast corner on extracted
parasitics, short of the 12 ps that the earlier repairs aim at. A hold
repair on extracted parasitics in both modes now follows detailed routing
(``tools/pnr_top_post_route.tcl``, 10 ps). Here it put in 232 buffers.

.. list-table:: Routed top, extracted parasitics, one corner a session (``make -f tools/pnr_top.mk timing-response_checker``)
   :header-rows: 1

   * - Run
     - Setup, slow, func (ps)
     - Hold, fast, func (ps)
     - Hold, fast, shift (ps)
     - VDD drop
     - VSS drop
   * - scratch views, rows to the die's edge
     - +90.7
     - +10.7
     - +10.7
     - 0.33%
     - 2.23% (partitions under-counted)
   * - scratch views, rows inside the die
     - +63.9
     - +5.3
     - +5.3
     - 0.35%
     - 0.43%
   * - scratch views, hold repair after routing
     - +63.9
     - +13.3
     - +13.3
     - 0.35%
     - 0.43%
   * - ``top-route-1``, the project's views
     - +74.2
     - +12.3
     - +12.3
     - 0.39%
     - 0.46%

.. code-block:: text

   scan_out[6] (output)                 1085.29 1011.08   74.21 (MET)
   u_event_merge.u_skid.spare_valid$_SDFFE_PP0P_/D (SDFHx4_ASAP7_75t_R) 1622.28 1514.00  108.29 (MET)
   u_event_merge.u_skid.out_data[1]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R)  331.78  344.04   12.26 (MET)
   u_axi_slave.ar_addr[15]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R)  332.70  349.06   16.36 (MET)

The worst setup end is again lane 1's ``scan_out``. Setup in shift keeps
+527.0 ps at the slow corner, TNS is 0 in every mode and
corner, and no slew, capacitance or fanout limit is broken. The top's own
cells take 3,527 um2 with the taps (6.7% of the top's rows), and the L is
68.3% full without filler. The drop estimate assumes 82.4 mW (the top's
11.3 mW at an activity of 0.2 and the partitions scaled from it, with their
memories). The hold repairs put in 3,620 buffers over the tree, global route
and the last repair, about as many as the top has registers. The worst hold ends left are scan links (``SI`` pins), as in
the partitions; where the buffers went was not counted, and ordering the
chains by leaf net is not done.

The merged GDS (``6_final.gds``) takes the partitions' routed GDS, and
KLayout's merge reported no orphan cell. The memories have no layout in the
platform and stay empty cells, as in the partitions.

The layout tool's router ends with 580 markers, every one of them an
ingress pin on a notch edge against the obstruction that it puts in the
notch, as in ``top-standin-route-trial``. OpenROAD's checker
(``drt::check_drc``), run in a scratch session on ``6_final.def``, found 320
other markers and none at the notch: 194 end-of-line keep-out, 43 metal
spacing, 38 end-of-line spacing, 27 corner spacing and 18 minimum width, 306
of them on M2 to M6, most of them single-net shapes in the spine and at the lanes' pin
columns. The layout tool's router sees none of them. The engine's routed
DEF, which that router also reports clean, gave 127 markers of the same
kinds in the same checker, so this is a difference between the two tools'
rule sets, not the top's alone.

The scan shift check passed on all twelve chains of this database
(``runs/top-place-2.rst``).

Not run or not met: sign-off on the routed top (its configuration named no
routed database when this ran, and ``--only routing,antenna`` stopped with
``the configuration has no files.odb``); the KLayout DRC deck and LVS on the
merged GDS; the 320 markers above; the notch markers of the layout tool's
router. The partitions' memories have typical views only, so every figure
is an estimate.
