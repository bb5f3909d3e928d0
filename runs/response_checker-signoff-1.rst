Top sign-off, first whole run (response_checker-signoff-1)
==========================================================

The first whole run of the routed top, ``signoff run
signoff/response_checker.toml -j 12 --record``, on the layout of commit
5873636 (the top of ``top-route-2`` before its setup repair and bump
change), after the partitions had passed at their own levels. Three
partial runs before it (``--only`` with checks grouped, separate output
folders) had found the configuration's gaps, which commit ce83f40 closed:
the lockup latch, the unused address bits 1:0 and the two reset
synchronizers were not listed, and the tie net that fed ``lane_id[0]``
still had ``scan_out[0]``'s name, which sign-off read as two drivers on
the port.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 79 s
   PASS  clocks       13 of 13 items passed, 217 s
   PASS  routing      6 of 6 items passed, 480 s
   PASS  gatesim      24 of 24 items passed, 481 s
   PASS  power        3 of 3 items passed, 548 s
   FAIL  ir           1 of 2 items passed, 768 s
         fail drop/VDD: 1.6616 % (at most 1.5), 11.6 mV at u_script_engine (102.168, 171.72)
   PASS  mutants      2 of 2 items passed, 986 s
   PASS  lvs          7 of 7 items passed, 1102 s

Every check that ended passed but ``ir``. The run was stopped during DRC,
after 25 minutes, with 125 of its 420 windows done, once both misses
below were known and their fixes built, so that the next whole run could
start on the mended layout; it has no verdict and wrote no figures.

Static drop. The analysis gives each partition's whole power (the
engine's 27.4 mW, each lane's 13.7 mW, from their own runs) at one node,
and the drop there was 1.66% on VDD at the engine and 1.53% at lane 3,
against 0.62% at the worst of the top's own cells; VSS read 1.48% at
lane 0. The bumps now stand at 32.4 um and each pad feeds its strap along
its whole contact (*Floorplan*, *Bumps*).

Flat timing. ``make flat-timing`` on this run's netlists and parasitics
missed setup by 4.5 ps in functional mode at SS, on lane 1's
``scan_out[0]`` through eight top buffers to ``scan_out[6]`` against the
locked 588 ps output budget; the top's flow had given the path +14.9 ps
through the lane's view, and the run's own slack check, also through the
views, passed. Hold, and both modes at FF, passed. The top's repair on the
routed layout now aims setup at 40 ps (``top-route-2``).
