Fifth make signoff, one design (make-signoff-5)
===============================================

``make signoff SIGNOFF_JOBS=14 SIGNOFF_FLAGS=--record`` ran as one command
from a clean clone of commit fafe821 under ``/work``, with an empty
``build/``, from 18:48 to 20:53 on 2026-12-25 (2 h 5 min wall clock), with
the CI run of the same commit beside it for most of the time. It was the
first layout of the lane from RTL that carries both late changes and the
repair of the two lane faults (*Design review*, LF-1 and LF-2), and of the
top with its grid for the planned 43.2 um bump pitch (``top-grid-2``, LF-3).
It ended with exit status 0: SIGNOFF PASS at every level and every project check passed.

.. code-block:: text

   SIGNOFF PASS check_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS script_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS response_checker: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   scan shift check: 2 passed, 0 failed      (lane; engine the same)
   scan shift check: 12 passed, 0 failed     (top, over the partitions' chains)
   xcheck: 9 passed, 0 failed / 7 passed / 11 passed   (top, lane, engine)
   func SS 33.7 / 19.6 ps, func FF 250.0 / 7.4, shift SS 529.3 / 19.6, shift FF 771.3 / 7.4   (flat timing, setup / hold)
   u_script_engine    VDD    0.352   0.404   0.756  ok
   PASS ir sum
   wdata-hold-proof: PASS (proved on the bus, reached by a cover, refuted on the faulty copy)
   Elapsed (wall clock) time (h:mm:ss or m:ss): 2:04:41
   EXIT 0

The run recorded its figures in ``runs/signoff.csv`` (``--record``, so the
``record`` check had nothing to compare). ``levels`` passed at the top on the
partitions' runs of the same tree.

.. list-table:: Sign-off figures (``report.json`` of each run)
   :header-rows: 1

   * - Level
     - Setup, func, SS
     - Hold, FF
     - Power
     - Static drop, VDD and VSS
     - Utilization
   * - ``check_lane``
     - +42.5 ps
     - +7.9 ps
     - 13.73 mW
     - 0.293%, 0.276%
     - 59.3%
   * - ``script_engine``
     - +33.5 ps
     - +2.8 ps
     - 27.44 mW
     - 0.352%, 0.372%
     - 54.0%
   * - ``response_checker``
     - +51.0 ps
     - +7.4 ps
     - 88.67 mW
     - 0.404%, 0.429%
     -

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - ``release-1-1`` (f5c9e9a)
     - ``make-signoff-5``
   * - lane setup, func SS
     - +46.1 ps frozen, +28.7 ps metal-only ECO lane
     - +42.5 ps
   * - lane cells after synthesis, placed
     - 39,443 and 49,131 frozen
     - 39,617 and 50,833
   * - lane utilization, routed
     - 58.6% frozen, 58.7% metal-only ECO lane
     - 59.3%
   * - top setup and hold
     - +72.2 ps, +10.2 ps
     - +51.0 ps, +7.4 ps
   * - top static drop, VDD
     - 1.258% at 32.4 um bumps
     - 0.404% at 43.2 um bumps
   * - flat timing, func SS setup and FF hold
     - +19.3 ps, +7.9 ps
     - +33.7 ps, +7.4 ps

The lane's bench, run by the sign-off command in Verilator, took 31.7 s of
its 40 s, with the kept-window cases in ``short`` and the malformed beats in
``errors``. The engine's layout and figures equal those of ``release-1``,
since neither its RTL nor its flow changed. The DRC deck ran on its default
draw of windows at each level; no other draw was run. ``make handoff`` was
not run in this tree.

The top's worst setup path in its own run moved from +72.2 ps to +51.0 ps
and its hold from +10.2 ps to +7.4 ps (a scan link between two template
data registers), with the new lane's views and the denser grid. The lane's
routed utilization of 59.3% lies within its bound of 60%. The lane's hold
buffers are 3,894 on scan links and 2,122 functional (``make
buffer-table``), against 2,822 and 1,738 for the frozen lane. The summed
drop is at most 0.756% on VDD and 0.678% on VSS, at the engine's node.

.. list-table:: Project checks
   :header-rows: 1

   * - Check
     - Result
   * - ``make targets``
     - utilization lane 55.7% placed and 59.3% routed, engine 53.1% and
       54.0%, the L 5.3% and 7.0%; channels 10.8 um at most; pin sides as
       wanted; SLVT lane 2.7%, engine 1.3%, top 8.1%; skew lane 39.5 ps,
       engine 42.9 ps, top 26.4 ps; every check PASS
   * - ``make flat-timing``
     - the four sessions PASS, no endpoint failing
   * - ``make ir-sum``
     - PASS, lanes 0.587% to 0.705%, engine 0.756% and 0.678%
   * - scan shift, four-state, path classes, buffer table, write-data hold
       proof
     - PASS
