.. =============================================================================
.. 2026-12-21-early-lanes3.rst    Early sign-off on the CI placement
.. =============================================================================

==========================================
Run early-lanes3: early sign-off, CI stage
==========================================

The CI flow (``flow-ci``) ran through global placement on commit 0eccc9e
and passed its checks in every mode. The early sign-off then ran on its
placed DEF (``3_3_place_gp.def``) with ``-j 4``.

.. code-block:: text

   CHECK check_setup (flow)     pass  clean
   CHECK supply pins            pass  0 supply pins off VDD and VSS
   CHECK check_placement        pass  16 macros and the taps legal
   CHECK check_power_grid VDD   pass  connected
   PASS  exceptions   3 of 3 items passed, 661 s
   PASS  constrained  19 of 19 items passed, 663 s
   PASS  sdc          22 of 22 items passed, 664 s
   figures: timed_endpoints=1.2124e+05 exceptions=2 excepted_endpoints=0
   SIGNOFF PARTIAL jhd_slice (not signed off): 5 passed

The floorplan check counted 1,119 cells inside macro halos, which only
detailed placement clears; at this stage they are counted and not judged.
The early run judges constraints and taps with ideal clocks and no
parasitics, so it says nothing of slack.
