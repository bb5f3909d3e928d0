Hand-off views of both designs (handoff-2)
==========================================

``make handoff`` ran in the tree of ``release-1`` (clean clone of commit
2f5b310), after its ``make signoff``, from 09:08 to 09:14 on 2026-12-24
(5 min 50 s wall clock), and ended with exit status 0. It rebuilt the
partitions' views, the top's GDS and views, the ECO stage and the ECO top's
views, and gathered ``build/handoff/frozen`` and ``build/handoff/eco``
(734 MB and 736 MB).

.. code-block:: text

   port budgets: 1668 port delays of check_lane in .../frozen/budgets/check_lane_func_budgets.sdc
   port budgets: 1670 port delays of check_lane in .../frozen/budgets/check_lane_shift_budgets.sdc
   port budgets: 1496 port delays of script_engine in .../frozen/budgets/script_engine_func_budgets.sdc
   port budgets: 1498 port delays of script_engine in .../frozen/budgets/script_engine_shift_budgets.sdc
   (the same four counts in .../eco/budgets)
   flat timing func SS: PASS / func FF: PASS / shift SS: PASS / shift FF: PASS   (frozen/flat)
   flat timing func SS: PASS / func FF: PASS / shift SS: PASS / shift FF: PASS   (eco/flat)
   EXIT 0

Each level's folder holds ``LEVEL.odb``, ``.gds``, ``.v``, ``.spef``,
``.lef``, ``LEVEL_slow.lib`` and ``LEVEL_fast.lib`` (the partitions also
``LEVEL_typical.lib``), and ``LEVEL_func.sdc`` and ``LEVEL_shift.sdc``.

What was compared with the inputs that the sign-off runs of ``release-1``
judged (their SHA-256 in each ``report.json``):

- the partitions' LEF and Liberty views of both designs, and the changed
  lane's GDS: equal;
- each level's DEF that the GDS is streamed from: equal, at all five
  configurations;
- the frozen levels' GDS and the ECO top's GDS: streamed again by ``make
  handoff``, so their time stamps differ. Streaming the lane once more and
  comparing the two GDS record by record with the BGNLIB and BGNSTR dates
  set to zero (8,545,294 records, 260 dates) gave equal digests, so the
  stream is the same apart from its dates.

The frozen and ECO budgets are equal file for file, as the lane's ports and
constraints did not change; the engine's and the top's databases are the
same files in both folders; the top's timing views differ between the
designs, since the ECO top's are written over the changed lane's views.
Flat timing in both folders gives the figures of ``release-1``: func SS
+19.2 ps and +17.7 ps, func FF +222.2 ps and +7.9 ps, shift SS +548.4 ps,
shift FF +796.9 ps.
