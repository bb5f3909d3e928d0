Top grid for the 43.2 um bumps (top-grid-2)
===========================================

The grid chosen in ``top-grid-1`` (commit 95141d9): M7 every 2.7 um for each
net over the partitions, in a grid placed with each partition that takes the
place of the top's M7 straps there, M7 every 10.8 um in the top regions as
before, and M8 and M9 every 5.4 um for each net, 1.6 um wide with 1.1 um
between the nets. The bumps stay on the 43.2 um checkerboard with 16 um
pads, 42 for each net, and each pad now meets three M9 straps of its net, so
the sign-off configuration holds 1,260 source squares for each net. ``make
finish-response_checker TOP_THREADS=6`` took 2 min 59 s, on the partitions
of ``top-grid-1``.

.. code-block:: text

   signoff run signoff/response_checker.toml --only power,ir,routing -j 6   17 min 27 s

   PASS  power        3 of 3 items passed, 428 s
   PASS  routing      6 of 6 items passed, 530 s
   PASS  ir           2 of 2 items passed, 1042 s
   drop/VDD pass 0.40371 % (at most 1.5), 2.83 mV at u_script_engine (102.168, 171.72)
   drop/VSS pass 0.42686 % (at most 1.5), 2.99 mV at u_lane_1 (71.496, 517.704)

.. list-table:: Static drop, sign-off, 43.2 um pitch, 16 um pads
   :header-rows: 1

   * - Figure
     - ``top-grid-1``
     - ``top-grid-2``
   * - top, VDD (limit 1.5%)
     - 1.380% at the engine
     - 0.404% at the engine
   * - top, VSS (limit 1.5%)
     - 1.336% at lane 0
     - 0.427% at lane 1
   * - worst of the top's own cells, VDD and VSS
     - 0.38%, 0.47%
     - 0.32%, 0.30%
   * - through both levels, ``make ir-sum`` (limit 2.5%)
     - 1.732% VDD, 1.694% VSS, at the engine
     - 0.756% VDD, 0.678% VSS, at the engine
   * - block power (workload, TT)
     - 88.33 mW
     - 88.21 mW
   * - flow's estimate, ``make ir-response_checker``
     - 0.38% VDD, 0.34% VSS
     - 0.21% VDD, 0.29% VSS

The partitions' own drops in ``make ir-sum`` are those of their runs in
``top-grid-1``: lane 0.303% on VDD and 0.247% on VSS, engine 0.352% and
0.372%. The trial solves of ``top-grid-1`` gave the same figures for this
grid (0.403% and 0.427%) without the top's own cells.

Layout. The flow's final timing with extracted parasitics gave setup
+82.5 ps at SS in functional mode (+532.7 ps in shift) and hold +12.0 ps at
FF in both modes, against +42.2 ps and +10.8 ps in ``top-grid-1``. Global
routing ended with 11 gcell edges over the adjusted capacity, all with free
tracks (M3 4, M5 6, M7 1), against 2 in ``top-grid-1``, and M7's capacity
fell from 2.48 to 1.76 million tracks, of which the top's signals use 10.3%.
Detailed routing left only the router's 580 known markers at the notch's
edges, and sign-off's routing check found no violation, open or short on the
30,758 signal nets. The signal wire on M7 is 105.5 mm, none of it over a
partition. The top's logic cells take 3,686 um2 (3,499 um2 in
``top-grid-1``), and the L is 68.4% used.

Sign-off's DRC and slack checks on the same layout, each in a folder of its
own so that the drop reports stay for ``make ir-sum``:

.. code-block:: text

   signoff run signoff/response_checker.toml --only drc -j 6 --out build/signoff_drc/response_checker      83 min 31 s
   PASS  drc          3 of 3 items passed, 5008 s
         note: the deck ran on 420 of the die's 2100 windows; --seed draws others
         note: 571316 markers lie in 14 rules that stock blocks break too, and are not judged

   signoff run signoff/response_checker.toml --only slack -j 6 --out build/signoff_timing/response_checker   1 min 28 s
   PASS  slack        36 of 36 items passed, 87 s
   figures: setup_slack_ns=0.085027 hold_slack_ns=0.011202

Setup is +85.0 ps (functional mode, SS) and hold +11.2 ps (FF), against
+72.2 ps and +10.2 ps at the top in ``release-1``, both through the
partitions' views. The DRC run took 84 minutes on 6 threads while other work
loaded the machine.

Not run: a whole sign-off of any level, flat timing across both levels, the
top's other checks, and the ECO tops, which take this grid and these sources
from the frozen top's layout and configuration.
