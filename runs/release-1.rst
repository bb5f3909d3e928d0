Release 1.0 sign-off (release-1)
================================

``make signoff SIGNOFF_JOBS=14 SIGNOFF_FLAGS=--release`` ran as one command
from a clean clone of commit 2f5b310 under ``/work``, with an empty
``build/``, from 05:44 to 09:02 on 2026-12-24 (3 h 18 min wall clock). It
rebuilt the frozen design and the ECO to GDS, ran the sign-off command with
the release bars on all five configurations, and the project's checks on
both designs. It ended with exit status 0. The clone's tree was unchanged
afterwards (``git status`` clean).

.. code-block:: text

   SIGNOFF PASS check_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS script_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS response_checker: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   scan shift check: 2 passed, 0 failed      (lane; engine the same)
   scan shift check: 12 passed, 0 failed     (top)
   xcheck: 9 passed, 0 failed / 6 passed / 11 passed
   func SS 19.2 / 17.7 ps, func FF 222.2 / 7.9, shift SS 548.4 / 17.7, shift FF 796.9 / 7.9   (flat timing, setup / hold)
   PASS ir sum
   SIGNOFF PASS check_lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS response_checker_eco: 31 passed; not applicable: antenna, rebuilt, faults
   scan shift check: 2 passed, 0 failed / 12 passed, 0 failed   (changed lane, top)
   xcheck: 6 passed, 0 failed / 9 passed, 0 failed              (changed lane, top)
   flat timing with the changed lane: the same four sessions, every one PASS
   Elapsed (wall clock) time (h:mm:ss or m:ss): 3:18:03
   EXIT 0

``record`` passed at every level against ``runs/signoff.csv`` of
``make-signoff-4``, ``lock`` against the locked limits, and ``levels`` at
both tops on the partitions' runs of the same tree.

.. list-table:: Sign-off figures (``report.json`` of each run)
   :header-rows: 1

   * - Configuration
     - Setup, func, SS
     - Hold, FF
     - Power
     - Static drop
     - Utilization
     - DRC markers (windows run)
   * - ``check_lane``
     - +46.1 ps
     - +7.9 ps
     - 13.65 mW
     - 0.303%
     - 58.6%
     - 0 (45 of 225)
   * - ``script_engine``
     - +33.5 ps
     - +2.8 ps
     - 27.43 mW
     - 0.372%
     - 54.0%
     - 0 (45 of 225)
   * - ``response_checker``
     - +72.2 ps
     - +10.2 ps
     - 88.33 mW
     - 1.258%
     - 
     - 0 (420 of 2,100)
   * - ``check_lane_eco``
     - +40.4 ps
     - +7.9 ps
     - 13.63 mW
     - 0.303%
     - 58.7%
     - 0 (45 of 225)
   * - ``response_checker_eco``
     - +72.3 ps
     - +10.2 ps
     - 88.31 mW
     - 1.258%
     - 
     - 0 (420 of 2,100)

The ECO's goals: 222 cells added, 0 removed, 0 moved, 10 resized, 364
nets rerouted; the lane's ports, pins, pin order, outline, placement and
clock tree and the top's ports and netlist show 0 changes against the
frozen databases. Coverage and mutants: lane 100% lines, 99.75% branches,
90% and 80% of mutants; changed lane 100%, 99.76%, 90%, 80%; engine 100%,
100%, 96.7%, 85%; top 100%, 99.86%, 86.7%, 90%.

The target checks gave the figures of ``make-signoff-3`` for the frozen
design (lane 55.6% placed and 58.6% routed, engine 53.1% and 54.0%, SLVT
5.0%, 1.3% and 7.1%, insertion delay and skew unchanged), and 58.7% routed
and 5.2% SLVT for the changed lane.
