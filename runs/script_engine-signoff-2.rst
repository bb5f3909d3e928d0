Engine sign-off, first full pass (script_engine-signoff-2)
==========================================================

The engine was built from a clean build folder on commit 7270f92 with the
frozen RTL (a671712), like ``check_lane-signoff-3``, and run whole with
``signoff run signoff/script_engine.toml -j 8 --record`` (11 minutes). It
failed on hold alone:

.. code-block:: text

   FAIL  slack        30 of 36 items passed, 53 s
         fail hold/func/SS: -0.00552 ns (at least 0), scan_in[0] to u_align.low_line_q[6]$_DFFE_PP_/SI; 1 of 6926 endpoints miss
         fail hold/func/FF: -0.001931 ns (at least 0), scan_in[0] to u_align.low_line_q[6]$_DFFE_PP_/SI; 1 of 6926 endpoints miss
   SIGNOFF FAIL script_engine (not signed off): 26 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Every other check passed, DRC and LVS among them; setup was +39.8 ps at SS.
The path runs from the scan input port to the first flip-flop of chain 0.
The flow's last report gave it +1.0 ps at FF and +1.6 ps at SS, although
the flow repairs hold to 25 ps: the port budgets count from a register whose
clock arrival is near the mean of the port registers, and the flow fixes
that register when the constraints are read after the clock tree, while the
routed tree moves the arrivals. The lane's worst hold in
``check_lane-signoff-3`` was the same kind of path, at +0.6 ps.

Both partitions now repair hold once more after detailed routing, with the
constraints read again on the routed tree and extracted parasitics, in
functional mode to 10 ps. Two settings were tried first and dropped, on the
lane: a second round in shift mode, whose 124 buffers took functional setup
from +0.7 to -62.8 ps because that mode's own setup has nanoseconds to
spare, and a margin of 15 ps, which took 725 buffers and left +0.7 ps of
setup. With 10 ps in functional mode the routed repair added 82 buffers to
the lane and 8 to the engine, and sign-off's timing checks alone (``--only
slack,electrical,clocks``) then read:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup, func, SS
     - Hold, func, FF
     - Hold, func, SS
   * - ``check_lane``
     - +7.8 ps
     - +11.0 ps
     - +39.2 ps
   * - ``script_engine``
     - +6.0 ps, ``scan_in[1]`` to the first flip-flop of chain 1
     - +21.7 ps
     - +36.1 ps

Setup is thinner than before on both, because the scan input paths carry
the new hold buffers and are also timed in functional mode against the
941 ps scan port budget (*Port budgets*). The whole runs on these layouts
are ``script_engine-signoff-3`` and ``check_lane-signoff-4``.
