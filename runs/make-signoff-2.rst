Second make signoff on the recorded figures (make-signoff-2)
============================================================

``make signoff`` was started as one command in a clean clone of commit
5e21074, which holds the figures that ``make-signoff-1`` showed and the
sign-off command then recorded. The three layouts were rebuilt to GDS, with
netlists equal to those of ``make-signoff-1``, and the sign-off command gave:

.. code-block:: text

   SIGNOFF PASS check_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS script_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The figures equal those of ``make-signoff-1``: lane setup +46.1 ps and hold
+7.9 ps, engine +33.5 ps and +2.8 ps.

At the top, every check but ``drc`` had passed (25 checks, among them slack,
equiv, rtl, bench, mutants, coverage, ir and lvs) when the run was stopped
at the end of the working session, into the top's DRC with 32 of its 420
windows done; in ``make-signoff-1`` that DRC took 101 minutes and passed. The
top's verdict, the ``levels`` and ``record`` checks that follow DRC, and the
project's own checks of this run were therefore not reached. A whole run
takes over three hours on this machine, most of it the top's DRC, so the
next run must start early in a session.
