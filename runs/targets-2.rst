Target checks on the signed-off levels (targets-2)
==================================================

``make targets`` on the placed databases and on the final layouts of
``check_lane-signoff-4``, ``script_engine-signoff-3`` (commit 5873636) and
``response_checker-signoff-2`` (commit f7a626a). It failed on one check,
the lane's final utilization, which stands in ``signoff/pending``. Its
lines:

.. code-block:: text

   PASS utilization check_lane placed: 55.6% of the core (8183.2 um2 of 
   cells and 2809.0 um2 of memories in 19772.8 um2), start 54%, at most 60% 
   with the repair allowance
   FAIL utilization check_lane final: 62.3% of the core (9519.4 um2 of cells 
   and 2809.0 um2 of memories in 19772.8 um2), start 54%, at most 60% with 
   the repair allowance
   PASS utilization script_engine placed: 53.0% of the core (1868.7 um2 of 
   cells and 8331.1 um2 of memories in 19229.7 um2), start 52%, at most 58% 
   with the repair allowance
   PASS utilization script_engine final: 54.9% of the core (2219.5 um2 of 
   cells and 8331.1 um2 of memories in 19229.7 um2), start 52%, at most 58% 
   with the repair allowance
   PASS utilization response_checker placed: 5.3% (2772.5 um2 of cells in 
   52320.0 um2, the L of 153788.4 um2 less 5 partitions of 101468.4 um2), 
   reported only, since the specification sets no utilization for the top
   PASS utilization response_checker final: 6.7% (3489.5 um2 of cells in 
   52320.0 um2, the L of 153788.4 um2 less 5 partitions of 101468.4 um2), 
   reported only, since the specification sets no utilization for the top
   PASS channels response_checker: 3 plain channels, the widest 10.800 um, 
   at most 12 um (u_lane_0 to u_lane_1 10.800, u_lane_0 to u_script_engine 
   2.160, u_lane_2 to u_lane_3 10.800), 6 gaps with rows are top regions, 7 
   sides flush
   PASS pin_sides response_checker: ev_* south 66, s_axi_* south 114, seg_* 
   notch_south 162, seg_* notch_west 128, tx_* west 66, wanted seg_* on both 
   notch edges, ev_* and s_axi_* south, tx_* west
   PASS slvt_share check_lane final: 1998 of 58509 cells are SLVT (3.4%), at 
   most 35%
   PASS slvt_share script_engine final: 182 of 14604 cells are SLVT (1.2%), 
   at most 35%
   PASS slvt_share response_checker final: 1722 of 26808 cells are SLVT 
   (6.4%), at most 35%
   PASS clock_tree check_lane: insertion delay clk at 12800 registers 272.9 
   to 313.2 ps, skew 40.4 ps, through 2319 tree cells on 2320 nets, all with 
   parasitics, at SS without derates, reported only, since the specification 
   sets no limit
   PASS clock_tree script_engine: insertion delay clk at 2627 registers 
   270.9 to 331.5 ps, skew 60.7 ps, through 844 tree cells on 845 nets, all 
   with parasitics, at SS without derates, reported only, since the 
   specification sets no limit
   PASS clock_tree response_checker: insertion delay clk at 3482 registers 
   489.9 to 536.4 ps, skew 46.5 ps, axi_clk at 145 registers 510.5 to 517.3 
   ps, skew 6.8 ps, through 356 tree cells on 357 nets, all with parasitics, 
   at SS without derates, reported only, since the specification sets no 
   limit
