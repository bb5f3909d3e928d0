Fourth make signoff, recording (make-signoff-4)
===============================================

``make signoff SIGNOFF_JOBS=14 SIGNOFF_FLAGS=--record`` ran as one command
from a clean clone of commit 864b627, with an empty ``build/``, from 03:14
on 2026-12-24, to renew the sign-off record (``runs/signoff.csv``) of all
five configurations from one clean build.

What was seen before the machine stopped, at about 05:45:

.. code-block:: text

   SIGNOFF PASS check_lane: 28 passed
   SIGNOFF PASS script_engine: 28 passed
   SIGNOFF PASS response_checker: 29 passed
   func SS  setup 19.3 ps  hold 17.7 ps; func FF setup 222.2 ps hold 7.9 ps
   shift SS setup 548.4 ps hold 17.7 ps; shift FF setup 796.9 ps hold 7.9 ps
   SIGNOFF PASS check_lane_eco: 29 passed

The frozen design's project checks (scan shift, four-state reset, flat
timing, target checks) passed with the figures of ``make-signoff-3``. The
record of ``response_checker_eco`` was written, so its sign-off run ended,
but its verdict line and the ECO's project checks after it were not read:
the machine stopped and the log went with its cache. The release run
(``release-1``) repeats the whole of it on the commit that holds this
record.

Record changes against the previous record, against the previous record: ``check_lane`` power 13.6461 mW (was 13.6608) and wire 383,317 um
(389,877); ``script_engine`` power 27.426 mW, wire 243,663 um;
``response_checker`` power 88.3309 mW, wire 636,923 um;
``response_checker_eco`` power 88.3136 mW (the earlier row read
60.8876 mW; this run's figure is within 0.02% of the frozen top's);
``check_lane_eco`` recorded for the first time (setup +40.4 ps, hold
+7.9 ps, 13.6345 mW, 39,487 synthesized cells).
