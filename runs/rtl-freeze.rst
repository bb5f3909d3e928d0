RTL freeze (rtl-freeze)
=======================

The RTL is frozen at commit a671712, the last commit that changes ``rtl/``.
From here on an RTL change needs a reason from a report, a review or a
failing test, and is recorded in ``runs/`` with it. The outline is frozen
with it, as given in *Floorplan*, section *Frozen outline*: the check lane
142.992 x 142.56 um, the script engine 81.648 x 244.08 um, the top's
bounding box 346.464 x 591.84 um with the notch in its northeast quarter
(173.232 x 295.92 um), and an L of 153,788 um2.

RTL changes of the first full pass
----------------------------------

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Cause
   * - 5cda66f
     - ``lane_fetch``: ``MAX_WINDOW_LATENCY`` counts the request's age less
       one, not less two
     - the bench's ``event_merge`` run failed: a response alone in its lane
       read 6 where *Outstanding windows* of the specification gives 7,
       because the age is 0 in the cycle in which ``tpl_req_valid`` is high
   * - a671712
     - ``engine_steps``: ``tx_data`` bit 35 carries the start flag and bits
       34:28 a request sequence number modulo 128 (*Interface of the
       response checker*, transmit request format)
     - in ``top-place-1`` the eight bits were constant zero, so the engine's
       timing views had no arc to them and the top's flow stopped on its log
       check after the floorplan. The format gave the bits no use; the two
       fields let the receiver tell a start from a step advance and count
       the requests

The routed runs of every level and the flat timing called for no further RTL
change: every timing, electrical and structure check of the sign-off runs
passed at each level, and flat timing passed in both modes at SS and FF
(*Integration notes*, *Flat timing*).

The bench of commit 8ee25b5, which checks both new fields, passes at every
level against this RTL, with line and branch coverage and the mutant bars
met (*Verification of the response checker*, *Results*).
