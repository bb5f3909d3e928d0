Clock tree of the top (top-cts-1)
=================================

The first tree was built on the placed top with the views of
``top-place-1``, which were written from the placed partitions with ideal
clocks. It failed: the tree builder reported a latency of 1,106 to 1,230 ps,
a slew of 2,273 ps at the worst register clock pin, and after the repair the
functional mode missed setup at the slow corner:

.. code-block:: text

   worst slack max -311.41
   tns max -4911.01

An ideal-clock view gives its clock pin the whole unbuffered clock net of the
partition, 1,902 fF for the lane and 1,201 fF for the engine, and an insertion
delay of 0 (``max_clock_tree_path``). The top's tree then drives about 9 pF
at five pins and balances the top's registers to the partitions' pins, while
the partitions' own trees add about 300 ps behind them. No tree built on such
views means anything, so ``flow/response_checker/pre_cts.tcl`` prints the
insertion delay of each view and stops on one that has none. On a copy of
the lane's views with that arc set to 0 it stopped as it should (see the end
of this record).

The views now come from the routed partitions, written with the tree marked
as built and the partitions' extracted parasitics read. Their clock pins load
about 1.4 fF, and their insertion delay is that of the partitions' trees:

.. code-block:: text

   clock: check_lane_slow.lib gives 303.4 ps of insertion delay
   clock: script_engine_slow.lib gives 324.2 ps of insertion delay
   clock: check_lane_fast.lib gives 176.6 ps of insertion delay
   clock: script_engine_fast.lib gives 208.2 ps of insertion delay

The tree builder takes that delay from the views and clocks each partition's
pin earlier by it, and balances the AXI clock gate's branch against the core
branch, so neither needed help by hand. The tree's skew is bounded
at 25 ps (``tools/pnr_top.mk``), and it is built from ``BUFx4`` to ``BUFx12`` in LVT on M5 and M6.
``make -f tools/pnr_top.mk clock-response_checker`` reports the clock arrival
at the top's registers by branch and at the partitions' registers (pin plus
the view's delay at the sharpest slew), one corner a session.

.. list-table:: Clock arrival after the tree (``4_cts``, placement parasitics) and after routing (``6_final``, extracted), ps
   :header-rows: 1

   * - Corner, stage
     - Core registers, mean (range)
     - AXI branch, mean
     - Partitions' registers, mean
     - Spread of all registers
   * - slow, tree
     - 632.8 (625.8 to 651.2)
     - 634.0 (+1.2)
     - 640.2 (+7.4)
     - 29.4
   * - fast, tree
     - 392.3 (384.3 to 402.8)
     - 391.8 (-0.5)
     - 398.9 (+6.5)
     - 22.2
   * - slow, routed
     - 585.9 (573.5 to 599.4)
     - 581.4 (-4.5)
     - 610.6 (+24.7)
     - 54.5
   * - fast, routed
     - 364.0 (353.8 to 370.9)
     - 358.1 (-5.9)
     - 379.6 (+15.7)
     - 37.7

Insertion delay at the top's registers is about 586 ps at the slow corner
and 364 ps at the fast one once routed, of which the partitions' own trees
take 303 to 324 ps (slow) behind their pins. The partitions' registers
arrive 7 ps after the top's at the tree but 16 to 25 ps after them once
routed, because the long branches to the lanes route slower than the M5
estimate. The partitions' figure takes the view's delay at the sharpest
slew, so it is low by a few picoseconds. A pass on views written the same
way in a scratch folder, before the project's views were written again, gave
+14 ps at the tree and +30 ps once routed.

After the tree the constraints are read again with the tree marked as built,
setup and hold are repaired in the functional mode and hold once more in
shift (``flow/response_checker/post_cts.tcl``). With placement parasitics and
both corners in one session, the top meets setup by +57.1 ps at the slow
corner and hold by +12.0 ps at the fast one. The repair put in 1,754 hold
buffers.

The stop on a view without insertion delay, on a copy of the views whose
lane arcs read 0:

.. code-block:: text

   clock: check_lane_slow.lib gives 0.0 ps of insertion delay
   Error: cts.tcl, 6 clock: .../check_lane_slow.lib has no insertion delay, so it was written with ideal clocks

Not done: the partitions' lateness after routing is not corrected by hand.
