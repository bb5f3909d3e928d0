Lane with less hold margin before routing (check_lane-trial-hold15)
===================================================================

A trial on commit f706a63, not kept: the lane laid out to GDS in a build
folder of its own with ``HOLD_SLACK_MARGIN=15`` on the command line in
place of the partitions' 25 ps, to see whether the routed hold repair
could take over enough of the hold to bring the lane's final utilization
under the project's bound of 60%.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``check_lane-signoff-4`` layout (25 ps)
     - trial (15 ps)
   * - utilization after routing (own check)
     - 62.3%
     - 60.1%, still over the bound
   * - cells without filler, decap and taps
     - 58,509
     - 53,504
   * - hold buffers of the routed repair
     - 82
     - 1,194
   * - flow's final setup slack at SS
     - +4.5 ps
     - +3.9 ps

The bound is still missed, the routed repair does most of the hold work
with less margin left for sign-off, and setup is no better, so the margin
stays at 25 ps. The hold buffers on scan links are the cause to remove:
the chains would have to be ordered by clock leaf, which needs the tree.
