Top to GDS on the signed-off partitions (top-route-2)
=====================================================

The top was laid out again from its netlist on the views and GDS of the
partitions of ``check_lane-signoff-4`` and ``script_engine-signoff-3``
(commit 5873636), with the fixes that the first sign-off pass of the top
asked for: the tie net that kept ``scan_out[0]``'s name renamed, the scan
enable tree repaired after global routing, 20 ps of hold margin, and a
second repair on the routed layout. That repair first aimed at hold alone
(10 ps, both modes); on this commit's views the flow's last report then gave
+14.9 ps of setup at SS on lane 1's ``scan_out[0]`` through eight buffers to
``scan_out[6]`` on the south edge, and flat timing on the layout of that
pass (``response_checker-signoff-1``) read the same path at -4.5 ps. The
routed repair now also aims setup at 40 ps at the top (commit a9f61c7), and
the bumps moved to a 32.4 um pitch (commit f7a626a), which changes the
sign-off sources and not the layout. The run is ``make -f tools/pnr_top.mk
finish-response_checker`` (about 3 minutes on 4 threads).

.. list-table:: Flow's final timing, extracted parasitics, both modes
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, SS
     - +47.9 ps (shift +572.9)
   * - setup slack, func, FF
     - +242.0 ps
   * - hold slack, func and shift, FF
     - +19.0 ps
   * - hold slack, func and shift, SS
     - +49.3 ps
   * - hold buffers of the routed repair
     - 179, in functional mode; none more in shift mode
   * - clock: AXI branch less core branch, SS
     - +4.6 ps
   * - clock: partitions' registers less the top's, SS
     - +34.7 ps, through the partitions' views
   * - cells, cell area, utilization
     - 36,103 with filler and decap (3,489.5 um2 of logic cells), 68.2%
       of the L with the partitions, 6.7% of the top's own regions
   * - the router's markers
     - 580, every one an ingress pin on a notch edge against the notch's
       routing obstruction, as in ``top-route-1``; sign-off's routing check
       passed on the same kind of layout in ``response_checker-signoff-1``

Flat timing with the routed top of this run and the partitions' flow
results (``make flat-timing-func-SS FLAT_INPUTS=layout`` with this top) read
+49.1 ps of setup on the same path, and +46.9 ps of hold, at SS in
functional mode.
