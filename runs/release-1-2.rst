Release 1.2 sign-off (release-1-2)
==================================

``make signoff SIGNOFF_JOBS=14 SIGNOFF_FLAGS=--release`` ran as one command
from a clean clone of commit 7ab1e93 under ``/work``, with an empty
``build/``, from 22:43 on 2026-12-25 to 00:26 on 2026-12-26 (1 h 42 min wall
clock). It rebuilt the three levels of the design to GDS, ran the sign-off
command with the release bars at each level, and ran the project's checks.
It ended with exit status 0, and the clone's tree was unchanged afterwards
(``git status`` clean). Its inputs are those of ``make-signoff-5`` (fafe821),
since the commits between them change records and documents only.

.. code-block:: text

   SIGNOFF PASS check_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS script_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS response_checker: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   scan shift check: 2 passed, 0 failed      (lane; engine the same)
   scan shift check: 12 passed, 0 failed     (top)
   xcheck: 9 passed, 0 failed / 7 passed / 11 passed   (top, lane, engine)
   func SS 33.7 / 19.6 ps, func FF 250.0 / 7.4, shift SS 529.3 / 19.6, shift FF 771.3 / 7.4   (flat timing, setup / hold)
   u_script_engine    VDD    0.352   0.404   0.756  ok
   PASS ir sum
   wdata-hold-proof: PASS (proved on the bus, reached by a cover, refuted on the faulty copy)
   Elapsed (wall clock) time (h:mm:ss or m:ss): 1:42:30
   EXIT 0

``record`` passed at every level against the rows that ``make-signoff-5``
wrote in ``runs/signoff.csv`` (17 figures each, among them
``cell_area_um2`` 8830.4 recorded as 8830.4 for the lane). ``lock`` passed
against the locked limits, and ``levels`` at the top on the partitions'
runs of the same tree.

.. list-table:: Sign-off figures (``report.json`` of each run)
   :header-rows: 1

   * - Level
     - Setup, func, SS
     - Hold, FF
     - Power
     - Static drop, VDD and VSS
     - Utilization
     - DRC markers
   * - ``check_lane``
     - +42.5 ps
     - +7.9 ps
     - 13.73 mW
     - 0.293%, 0.276%
     - 59.3%
     - 0 (45 of 225 windows)
   * - ``script_engine``
     - +33.5 ps
     - +2.8 ps
     - 27.44 mW
     - 0.352%, 0.372%
     - 54.0%
     - 0 (45 of 225 windows)
   * - ``response_checker``
     - +51.0 ps
     - +7.4 ps
     - 88.67 mW
     - 0.404%, 0.429%
     -
     - 0 (420 of 2,100 windows)

Every figure above and every project check gave the value of
``make-signoff-5``. The layouts are the same: the hashes that the sign-off
command keeps for its inputs in ``report.json`` are equal at every level,
netlists, DEF, SPEF and the partitions' views included, except for the GDS
streams, which carry their write dates, and the top's DEF. That file was
written again in the ``make-signoff-5`` tree for the routed picture after
its sign-off run, so its kept hash could not be matched to a file; the
rewritten file equals the release's apart from the generator's comment line.

The bench, run by the sign-off command, took 27.2 s of its 40 s for the
lane, 26.1 s for the engine and 34.1 s for the top, with other jobs on the
machine during the top's run (``make-signoff-5``: 31.7, 28.4 and 25.7 s).
The DRC deck ran on its default draw of windows. Other draws were run on the
``make-signoff-5`` layouts outside this run and are in the README's DRC row.
``make handoff`` ran afterwards in the same tree (``handoff-3``).
