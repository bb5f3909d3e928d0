Hand-off views of release 1.2 (handoff-3)
=========================================

``make handoff`` ran in the tree of ``release-1-2`` (clean clone of commit
7ab1e93), after its ``make signoff``, from 00:26 to 00:32 on 2026-12-26
(5 min 33 s wall clock), and ended with exit status 0. It wrote the
partitions' views again, streamed the GDS of every level, and gathered
``build/handoff`` (745 MB).

.. code-block:: text

   port budgets: 1668 port delays of check_lane in .../handoff/budgets/check_lane_func_budgets.sdc
   port budgets: 1670 port delays of check_lane in .../handoff/budgets/check_lane_shift_budgets.sdc
   port budgets: 1496 port delays of script_engine in .../handoff/budgets/script_engine_func_budgets.sdc
   port budgets: 1498 port delays of script_engine in .../handoff/budgets/script_engine_shift_budgets.sdc
   func SS            33.7            0.0      0       19.6            0.0      0
   func FF           250.0            0.0      0        7.4            0.0      0
   shift SS          529.3            0.0      0       19.6            0.0      0
   shift FF          771.3            0.0      0        7.4            0.0      0
   flat timing func SS: PASS / func FF: PASS / shift SS: PASS / shift FF: PASS
   EXIT 0

Each level's folder holds ``LEVEL.odb``, ``.gds``, ``.v``, ``.spef``,
``.lef``, ``LEVEL_slow.lib`` and ``LEVEL_fast.lib`` (the partitions also
``LEVEL_typical.lib``), and ``LEVEL_func.sdc`` and ``LEVEL_shift.sdc``.
``budgets/`` holds the partitions' port budgets by mode and ``flat/`` the
flat timing reports in both modes at SS and FF.

Compared with the inputs that the sign-off runs of ``release-1-2`` judged
(their SHA-256 in each ``report.json``): the partitions' LEF and the three
Liberty views of each are equal, and so are each level's DEF that the GDS
is streamed from and its constraints. The GDS files were streamed again and
carry new dates, and they were not compared record by record this time. The
port budgets count the same port delays as in ``handoff-2``, since the
lane's ports and constraints did not change. The ECO folder of ``handoff-2``
is not made, because the late changes are in the RTL.
