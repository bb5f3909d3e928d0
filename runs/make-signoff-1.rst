First make signoff as one command (make-signoff-1)
=================================================

``make signoff`` was run once, as a single command, in a clean clone of commit
ef4db72 with an empty ``build/``, on the machine shared with other runs. It
took 3 h 22 min (12,133 s): the three layouts to GDS in about 15 minutes,
the sign-off command at the lane, the engine and the top (the top's DRC alone
took 101 minutes on 8 jobs under load), then the project's own checks. Every
step ran, and the target failed at its end:

.. code-block:: text

   SIGNOFF FAIL check_lane (not signed off): 27 passed; failed: record; ...
           fail cell_area_um2: 8698.1, recorded as 9441.6 (within 189)
           fail setup_slack_ns: 0.046121, recorded as 0.007813 (within 0.0235)
   SIGNOFF FAIL script_engine (not signed off): 27 passed; failed: record; ...
           fail cell_area_um2: 1929, recorded as 2104.4 (within 42.1)
           fail setup_slack_ns: 0.033479, recorded as 0.006039 (within 0.0235)
   SIGNOFF FAIL response_checker (not signed off): 28 passed; failed: levels; ...
           fail check_lane: build/signoff/check_lane/report.json says FAIL
           fail script_engine: build/signoff/script_engine/report.json says FAIL
   scan shift check: 2 passed, 0 failed        (lane, engine; 12 passed at the top)
   xcheck: 9 passed, 0 failed                  (the top; 6 in the lane, 11 in the engine)
   flat timing func SS: PASS ... shift FF: PASS
   signoff: failed: check_lane script_engine response_checker

Every check of the three levels passed but ``record``, which compares a run's
main figures with ``runs/signoff.csv``. The hold repair by path class
(``scan-hold-1``) had moved the partitions' setup and cell area, so the first
run on its layouts could not match the figures of the earlier layouts, and
the top failed ``levels`` only because the partitions' reports said FAIL.
The fix was to record the new figures: ``signoff run ... --only
slack,size,placement --record`` at each level on the same layouts in the
working tree (their netlists equal the clone's, by checksum), committed as
5e21074. The top's figures were within the record's 2% and were recorded
too. A second run on that commit is ``make-signoff-2``.

.. list-table:: Sign-off figures of this run
   :header-rows: 1

   * - Figure
     - lane
     - engine
     - top
   * - setup slack, func, SS
     - +46.1 ps
     - +33.5 ps
     - +72.2 ps
   * - hold slack, func and shift, FF
     - +7.9 ps
     - +2.8 ps
     - +10.2 ps
   * - cell area
     - 8,698 um2
     - 1,929 um2
     - 3,227 um2
   * - power (workload, TT)
     - 13.65 mW
     - 27.43 mW
     - 88.33 mW for the block
   * - static drop, VDD and VSS
     - 0.303%, 0.247%
     - 0.352%, 0.372%
     - 1.258%, 1.159%

Flat timing (``build/flat/reports/summary.txt``):

.. code-block:: text

   run          setup (ps)      TNS (ps)  ends  hold (ps)      TNS (ps)  ends
   func SS            19.3            0.0      0       17.7            0.0      0
   func FF           222.2            0.0      0        7.9            0.0      0
   shift SS          548.4            0.0      0       17.7            0.0      0
   shift FF          796.9            0.0      0        7.9            0.0      0

Flat setup fell from +29.3 to +19.3 ps on the path from lane 1's last scan
flip-flop to the top's ``scan_out[7]``, which carries no data in functional
mode; the worst flat path without the scan ports has +50.4 ps. Flat hold at
FF is +7.9 ps on a scan link inside lane 0, the same figure as in the lane's
own sign-off. The engine's chain head, at +3.3 ps alone against its 15 ps
hold budget, has +26.7 ps in flat timing.

The summed static drop (``make ir-sum``, run on this run's reports after the
target had ended, since the target was added to ``make signoff`` later):

.. code-block:: text

   instance           rail   own %   top %   sum %  limit 2.5%
   u_lane_0           VDD    0.303   0.734   1.037  ok
   u_lane_0           VSS    0.247   1.159   1.407  ok
   u_lane_1           VDD    0.303   0.863   1.166  ok
   u_lane_1           VSS    0.247   1.114   1.362  ok
   u_lane_2           VDD    0.303   0.922   1.225  ok
   u_lane_2           VSS    0.247   0.981   1.229  ok
   u_lane_3           VDD    0.303   1.030   1.333  ok
   u_lane_3           VSS    0.247   0.917   1.164  ok
   u_script_engine    VDD    0.352   1.258   1.610  ok
   u_script_engine    VSS    0.372   1.129   1.501  ok
   PASS ir sum
