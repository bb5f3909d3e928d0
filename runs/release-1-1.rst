Release 1.1 sign-off (release-1-1)
==================================

``make signoff SIGNOFF_JOBS=14 SIGNOFF_FLAGS=--release`` ran as one command
from a clean clone of commit f5c9e9a under ``/work``, with an empty
``build/``, from 03:02 to 07:32 on 2026-12-25 (4 h 29 min wall clock). It
rebuilt the frozen design, the header-name ECO and the metal-only ECO to
GDS, ran the sign-off command with the release bars on all seven
configurations, and ran the project's checks on the three designs. It ended
with exit status 0, and the clone's tree was unchanged afterwards (``git
status`` clean).

.. code-block:: text

   SIGNOFF PASS check_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS script_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS response_checker: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   scan shift check: 2 passed, 0 failed      (lane; engine the same)
   scan shift check: 12 passed, 0 failed     (top)
   xcheck: 9 passed, 0 failed / 7 passed / 11 passed   (top, lane, engine)
   func SS 19.2 / 17.7 ps, func FF 222.2 / 7.9, shift SS 548.4 / 17.7, shift FF 796.9 / 7.9   (flat timing, setup / hold)
   PASS ir sum
   SIGNOFF PASS check_lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS response_checker_eco: 31 passed; not applicable: antenna, rebuilt, faults
   scan shift check: 2 passed, 0 failed / 12 passed, 0 failed   (changed lane, top)
   xcheck: 7 passed, 0 failed / 9 passed, 0 failed              (changed lane, top)
   metal eco held nets: 50445, changed nets: 39
   Verdict: EQUIVALENT (exit 0)   (patched synthesis against patched RTL)
   Verdict: EQUIVALENT (exit 0)   (routed lane against the patched synthesis)
   SIGNOFF PASS check_lane_metal_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS response_checker_metal_eco: 31 passed; not applicable: antenna, rebuilt, faults
   wdata-hold-proof: PASS (proved on the bus, reached by a cover, refuted on the faulty copy)
   scan shift check: 2 passed, 0 failed / 12 passed, 0 failed   (metal-only lane, top)
   xcheck: 7 passed, 0 failed / 9 passed, 0 failed              (metal-only lane, top)
   func SS 19.3 / 17.7 ps, func FF 222.2 / 7.9, shift SS 548.4 / 17.7, shift FF 796.9 / 7.9   (flat timing, metal-only lane)
   Elapsed (wall clock) time (h:mm:ss or m:ss): 4:29:15
   EXIT 0

``record`` passed at every level against the rows of ``runs/signoff.csv``
(``make-signoff-4`` for the frozen design and the header-name ECO,
``metal-eco-signoff-2`` for the metal-only ECO), ``lock`` against the locked
limits, and ``levels`` at the three tops on the partitions' runs of the same
tree. The flat timing with the header-name lane gave the frozen design's
figures.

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
   * - ``check_lane_metal_eco``
     - +28.7 ps
     - +7.9 ps
     - 13.64 mW
     - 0.303%
     - 58.7%
     - 0 (45 of 225)
   * - ``response_checker_metal_eco``
     - +72.2 ps
     - +10.2 ps
     - 88.32 mW
     - 1.258%
     -
     - 0 (420 of 2,100)

The frozen design's and the header-name ECO's figures are those of
``release-1``. The metal-only ECO's goals: 0 cells added, removed, moved or
resized, 39 nets rerouted (at most 39); the top's functional mode has 8
exceptions covering 16 endpoints, the lanes' ``cfg_req_wdata[0]`` pins
among them. Coverage and mutants of the metal-only lane: 100% lines,
99.76% branches, 90% and 80% of mutants; its top 100%, 99.86%, 86.7%, 90%.
Utilization, channels, pin sides, SLVT share and clock tree gave the
figures of ``release-1`` (the metal-only lane 58.7% routed, 5.2% SLVT).

The DRC deck ran on its default draw of windows at each level. The 48
windows that the metal-only ECO's changed wires cross were checked by the
42 draws of ``metal-eco-signoff-2``. This run rebuilt that lane's DEF with
the same SHA-256 (its GDS differs, being streamed again); no further draw
was run here.

Hand-off (``make handoff`` in the same tree)
--------------------------------------------

``make handoff`` ran after it, from 07:32 to 07:38 (6 min 9 s), and ended
with exit status 0. It gathered ``build/handoff/frozen``,
``build/handoff/eco`` and ``build/handoff/metal_eco`` (734 MB, 736 MB and
697 MB), with 1,668, 1,670, 1,496 and 1,498 port delays in the budgets of
each folder and flat timing passing in all four sessions of each.

In ``metal_eco``, the lane's GDS, LEF and three Liberty views have the
SHA-256 of the inputs that the sign-off runs judged, and the lane's
database, SPEF and netlist equal the metal-only stage's results. The top's
GDS was merged again by ``make handoff`` with the same size
(161,537,276 bytes); it was not compared record by record with the stream
that sign-off judged, which it replaced. ``response_checker_metal_eco.sdc``
sits beside the top's SDC files.
