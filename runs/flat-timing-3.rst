Flat timing on the layout flow's results (flat-timing-3)
=======================================================

The first ``make handoff`` of both designs, on commit 58888e2 in a tree
built from empty, ran flat timing on the layout flow's own routed netlists
and SPEF (``make flat-timing FLAT_INPUTS=layout``), not on the sign-off
runs' outputs. The functional session at FF failed:

.. code-block:: text

   run          setup (ps)      TNS (ps)  ends  hold (ps)      TNS (ps)  ends
   func SS            39.5            0.0      0       17.5            0.0      0
   func FF           -78.3         -192.8      7     -278.2       -95161.6    362
   shift SS          542.5            0.0      0       17.5            0.0      0
   shift FF          795.7            0.0      0        8.1            0.0      0

Every failing path started or ended at a port timed against ``clk``, such
as ``tx_ready`` to ``u_script_engine/u_steps.tx_valid``, and its external
delay counted from a clock arrival of 0.44 ps at
``u_axi_slave.s_axi_rdata[24]``, a register behind the AXI clock gate.

Cause
-----

The flat constraints count the port budgets from the top register whose
clock arrival lies nearest the mean of the top's registers
(``constraints/top_register_reference.tcl``). The candidates came from
``all_registers -rise_clock clk``, which also lists the registers of
``axi_clk``, the clock generated from ``clk`` at the AXI clock gate. In this
session the register nearest the mean was one of those, which ``clk`` does
not reach, so the reference latency was that of the leaf buffer alone and
every budget against ``clk`` moved by about 300 ps: hold failed on the
inputs and setup on the outputs. On the sign-off runs' inputs the same
session had passed (``make-signoff-3``: setup +222.2 ps, hold +7.9 ps),
which is consistent with a reference that ``clk`` reaches there; the
reference of that run was not printed.

Fix
---

Commit e58223a keeps only the registers that the clock itself reaches (the
pin's ``clocks`` property). The same four sessions on the same results:

.. code-block:: text

   func SS     setup +39.5 ps    hold +17.5 ps   PASS
   func FF     setup +237.2 ps   hold +8.1 ps    PASS
   shift SS    setup +542.5 ps   hold +17.5 ps   PASS
   shift FF    setup +795.7 ps   hold +8.1 ps    PASS

Only the failing session changed. On the sign-off runs' outputs of
``make-signoff-4`` (commit 864b627, before the fix), the fixed constraints
read func SS setup +19.2 ps against +19.3 ps with the old ones, and the
other three sessions the same figures (func FF +222.2/+7.9 ps, shift SS
+548.4/+17.7 ps, shift FF +796.9/+7.9 ps). The hand-off's flat timing now runs on
the sign-off runs' netlists and parasitics, as ``make signoff`` does, so
``make handoff`` follows ``make signoff`` in the same tree.
