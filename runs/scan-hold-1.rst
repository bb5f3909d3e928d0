Hold repair by path class (scan-hold-1)
=======================================

The routed lane of ``check_lane-signoff-4`` held 13,917 hold buffers, a
quarter of its placed cells, and ended at 62.3% of its core against the
project's bound of 60%. This record gives the measurement that found the
cause, the changes that followed, on commits d0d3a4e (layout scripts and
constraints) and ef4db72 (tools), and the figures before and after.

Measurement
-----------

On the routed lane, every scan link was traced from its SI pin back through
its buffers to the flip-flop that drives it. The buffers of those strings were
then removed and hold was timed at FF in shift mode on placement parasitics,
with zero margin:

.. code-block:: text

   links 12800 same_leaf 1711 (buffers 449) cross_leaf 11053 (buffers 11115) other 36
   leaves 1310
   zero-margin misses: same_leaf 0 (worst 12.291883) cross_leaf 0

No link missed hold, whether both flip-flops shared a clock leaf or not; the
worst link that shares a leaf had +12.3 ps and the worst across leaves +14 ps.
The engine gave the same picture (2,627 links, none missing, worst +12.7 ps).
No buffer is therefore intrinsic to the scan flip-flop's clock-to-output, and
the links across leaves need none either. The cause was the functional margin
of 25 ps, which the repair applied to every SI pin: most links sit between
+20 and +35 ps, so nearly every one took a buffer. Ordering the chains by
leaf would have saved no buffer at this tree's skew, so the chains stay
ordered by location.

Changes
-------

* Margins by class (``flow/common/partition.mk``, ``scan_links.tcl``):
  functional paths 10 ps, since hold inside a partition reads 4 to 6 ps
  worse in flat timing than in its own sign-off; scan links 8 ps, repaired
  in shift mode only, where they carry data. Their hold check is the same in
  both modes, so the functional repairs hold them out with a false path that
  lives only in the flow's session and is taken back after each repair.
* The chains' first flip-flops, whose SI the ``scan_in`` ports drive against
  the 941 ps functional setup budget, are repaired once, on the routed layout,
  at zero margin. Repaired at every stage, each stage added hold delay on its
  own estimate, and the engine's head ended 31 ps above its margin at FF and
  11 ps short of setup at SS. The flow's session loads both corners, so its
  port reference is one register for both, and it over-repairs port paths
  that sign-off, one corner a session, reads with less need.
* ``scan_in`` keeps 15 ps of hold outside (*Port budgets*, *Scan ports*),
  taken from the routed top, where these inputs arrive 20 ps or more after
  the partition's mean clock arrival at FF.
* The engine's chains split east and west (``SCAN_CHAIN_SPLIT``): split north
  and south, chain 0 began 107 um from its ports, and its head missed setup
  by 8 ps at sign-off.
* The routed repair now sets the flow's list of cells not to use, which that
  stage did not: it had put a 91 ps delay cell on a chain head's path.

Trials on the way (laid out to GDS in this build, sign-off's ``slack`` check
alone on the engine; rows ``script_engine-heads-1`` to ``-3`` of the table of
runs): heads repaired at every stage, -7.8 ps setup; heads on
the reference register's own leaf, 128 um from the port, -12.7 ps; heads
repaired on the routed layout with 10 ps of hold budget, -0.3 ps; the east
and west split with 15 ps of budget, +33.5 ps setup and +2.8 ps hold.

Figures
-------

Buffers and inverters that the layout added, from ``make buffer-table`` on
the routed databases, before (layouts of ``check_lane-signoff-4``,
``script_engine-signoff-3`` and ``response_checker-signoff-2``, rebuilt on
273ec54) and after (ef4db72):

.. list-table::
   :header-rows: 1

   * - Kind
     - lane before
     - lane after
     - engine before
     - engine after
     - top before
     - top after
   * - hold, scan links
     - 11,504
     - 2,822
     - 2,114
     - 463
     - 905
     - 733
   * - hold, functional
     - 2,413
     - 1,738
     - 1,432
     - 881
     - 3,001
     - 3,028
   * - timing repair
     - 3,077
     - 3,075
     - 1,114
     - 1,225
     - 10,997
     - 10,932
   * - clock tree
     - 1,497
     - 1,497
     - 457
     - 415
     - 267
     - 272
   * - port
     - 746
     - 755
     - 744
     - 744
     - 525
     - 517
   * - scan
     - 2
     - 2
     - 1
     - 2
     - 5
     - 3
   * - total
     - 19,239
     - 9,889
     - 5,862
     - 3,730
     - 15,700
     - 15,485

The lane's hold buffers fall from 13,917 to 4,560 (33% of before), the
engine's from 3,546 to 1,344. The lane's routed utilization, from the
project's own check on the routed DEF, falls from 62.3% to 58.6%, within the
bound of 60%; the engine's is 54.2% against 58%. The top's hold buffers are on
functional paths, most of them into the partitions' input pins, whose views
carry the partitions' own hold needs; its scan links lost a fifth.

The scan links still take buffers at 8 ps: the shift pass at the clock tree
stage found 1,148 links below the margin with 290 ps of total shortfall, and
inserted 1,812 buffers for it. The margin rests on the flat-timing figure of
4 to 6 ps, which was measured on functional paths.
