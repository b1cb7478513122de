.. =============================================================================
.. 2026-12-21-full-pass-3.rst    Both steppings from a clean checkout
.. =============================================================================

===========================================================
Run full-pass-3: both steppings from a clean checkout
===========================================================

``make signoff JOBS=8`` ran on a clean clone of commit 49d314a, which holds
the late change: the ECO script and settings, their sign-off configuration,
the ``eco`` flow variant and the late change check. It built the first
stepping from the RTL to the GDS, ran its sign-off and own checks, then ran
the ECO on that routed database, proved the result equal to the RTL, and
ran the second stepping's sign-off and own checks. The whole target took
98 minutes; the two sign-off runs took 1,851 s and 1,888 s.

Both layouts came out identical to the earlier ones: the first stepping's
figures equal those of runs full-pass-1 and full-pass-2, and the ECO again
added 289 cells and moved or resized none, with the figures of run
eco-full-1. The record check compared each run with ``runs/signoff.csv``
and passed. The summary lines follow, with the equivalence checker's
exit line shown under that name.

.. code-block:: text

   SIGNOFF PASS jhd_slice: 29 passed; not applicable: frozen, antenna,
        rebuilt, levels, faults
   SCAN_SHIFT PASS
   CHECK_CELLS PASS
   FOUR_STATE PASS
   COUNT transition_100_to_140 SS 34
   COUNT hold_under_10ps FF 30
   ECO cells: 289 added, 0 start cells resized, 0 moved, 0 removed
   equivalence checker exit 0
   figures: ... cell_area_um2=19999 power_mw=89.366 period_ns=1.111
        setup_slack_ns=0.013285 hold_slack_ns=0.002402 eco_cells_changed=289
   SIGNOFF OPEN jhd_slice-eco (not signed off): 29 passed; open: electrical;
        not applicable: antenna, rebuilt, levels, faults
   SCAN_SHIFT PASS
   CHECK_CELLS PASS
   PASS signal_slew: 0 of 127623 signal nets at or over 100 ps at SS (worst net21152, 93.1 ps)
   PASS signal_slew: 0 of 127623 signal nets at or over 100 ps at FF (worst net21626, 88.3 ps)

The open item of the second stepping is the ``tool:`` row in
``signoff/pending``, the clock trunk at 104.5 ps at SS (run record
eco-full-1). The first stepping's counts now leave out the clock trunk,
which the counts of run full-pass-1 included (35 nets at SS then, 34
signal nets now).
