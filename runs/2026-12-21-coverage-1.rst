.. =============================================================================
.. 2026-12-21-coverage-1.rst    First coverage run
.. =============================================================================

==============================
Run coverage-1: bench coverage
==============================

The sign-off coverage check ran on commit 28d21c9 with the twelve bench
runs and the extended cases. It passed without exclusions, and CI runs it
from here on with the other function checks.

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 69 s
           lines pass 99.876 % (at least 90), 1617 of 1619 covered;
                not rtl/jhd_ingress.sv:634, rtl/jhd_ingress.sv:635
           branches pass 99.008 % (at least 90), 599 of 605 covered;
                not rtl/jhd_ingress.sv:430 (else), rtl/jhd_ingress.sv:634 (if),
                rtl/jhd_lane.sv:494 (else), rtl/jhd_skim.sv:479 (else) and 2 more

The two uncovered lines are in the ingress's room accounting: a DATA
packet that is written although its header claimed no words. No case makes
the capture stage see a DATA header of an image before that image's LAYOUT,
which that branch serves; the branch stays uncovered and is not excluded.
