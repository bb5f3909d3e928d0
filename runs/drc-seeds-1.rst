Other DRC draws (drc-seeds-1)
=============================

The sign-off command runs its DRC deck on a fifth of a die's windows, drawn
at random, and ``--seed`` draws others. To cover more of each layout, the
``drc`` check alone ran with other seeds on the routed layouts of
``make-signoff-5`` (commit fafe821, the layouts of release 1.2), each with
its own ``--out`` and 4 cores, on 2026-12-25 and 26:

.. code-block:: text

   signoff run signoff/check_lane.toml --only drc --seed 2 -j 4 --out ...
   signoff run signoff/check_lane.toml --only drc --seed 3 -j 4 --out ...
   signoff run signoff/script_engine.toml --only drc --seed 2 -j 4 --out ...
   signoff run signoff/script_engine.toml --only drc --seed 3 -j 4 --out ...
   signoff run signoff/response_checker.toml --only drc --seed 2 -j 4 --out ...
   signoff run signoff/response_checker.toml --only drc --seed 3 -j 8 --out ...

.. list-table::
   :header-rows: 1

   * - Level
     - Seed
     - Windows
     - Markers judged
     - Time
   * - ``check_lane``
     - 2, 3
     - 45 of 225 each
     - 0, 0
     - 396 s, 411 s
   * - ``script_engine``
     - 2, 3
     - 45 of 225 each
     - 0, 0
     - 284 s, 319 s
   * - ``response_checker``
     - 2, 3
     - 420 of 2,100 each
     - 0, 0
     - 5,635 s (4 cores), 3,572 s (8 cores)

Each run ended with ``PASS drc 3 of 3 items passed`` (the GDS against the
database, and the deck). The windows of different draws may overlap, and
how many distinct windows the draws cover together was not counted.
