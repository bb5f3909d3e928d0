Third make signoff (make-signoff-3)
===================================

``make signoff`` ran as one command from a clean clone of commit a29b9e8,
with an empty ``build/``, from 19:41 for 3 h 33 min (12,762 s), with the
ECO's layout work running beside it for part of the time. It ended with exit
status 0: SIGNOFF PASS at every level and every project check passed. The
figures equal those recorded on 5e21074, since the layouts rebuilt
identically.

.. code-block:: text

   SIGNOFF PASS check_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS script_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS response_checker: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   scan shift check: 2 passed, 0 failed      (lane; engine the same)
   scan shift check: 12 passed, 0 failed     (top, over the partitions' chains)
   xcheck: 9 passed, 0 failed / 6 passed / 11 passed
   func SS  setup 19.3 ps  hold 17.7 ps; func FF setup 222.2 ps hold 7.9 ps   (flat timing, every session PASS)
   u_script_engine    VDD    0.352   1.258   1.610  ok
   PASS ir sum
   elapsed 12762.45 s

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Level
     - Setup, func, SS
     - Hold, FF
     - Power
     - Static drop
     - Utilization
   * - ``check_lane``
     - +46.1 ps
     - +7.9 ps
     - 13.65 mW
     - 0.303%
     - 58.6%
   * - ``script_engine``
     - +33.5 ps
     - +2.8 ps
     - 27.43 mW
     - 0.372%
     - 54.0%
   * - ``response_checker``
     - +72.2 ps
     - +10.2 ps
     - 88.33 mW
     - 1.258%
     -

The target checks, path classes, buffer table and summed drop passed with the
figures of ``make-signoff-1``. The run predates the ECO stage of ``make
signoff`` (``signoff-eco``), which was run apart on the same layouts
(``eco-signoff-1``).
