.. =============================================================================
.. 2026-12-21-mutants-2.rst    First mutant draw on the passing bench
.. =============================================================================

===================================================
Run mutants-2: first mutant draw on a passing bench
===================================================

The sign-off mutant check ran on commit bb278ae (``LANES`` = 3) with
``--only mutants -j 8``. It took 620 s.

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 620 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved
                equivalent, 1 set aside)
           pass control: 85 % (at least 70), 17 of 20 caught (2 others proved
                equivalent)

The survivors below are open, and the open-item list carries the figure.

.. table:: Survivors

   ===  ============================  ================================================
   No.  Place                         Change
   ===  ============================  ================================================
   1    ``jhd_clock_gate.sv:12``      clock inverted at one coefficient gate of lane 1
   5    ``jhd_bank_array.sv:240``     round-robin mask never moves
   13   ``jhd_code_registers.sv:25``  skim offset bit of ring 1's DC table 0, length 9
   23   ``jhd_dispatch.sv:462``       constant of a holder hand-over stage
   24   ingress ``interval``          written checkpoint interval off by one bit
   27   ``jhd_dispatch.sv:64``        bit 18 of the rebuilt ring position
   29   ``jhd_ingress.sv:863``        over-filled code space at length 5 missed
   95   ``jhd_dispatch.sv:508``       (control) holder valid on an error tail entry
   98   ``jhd_dispatch.sv:165``       (control) written position of the other ring
   101  ``jhd_ingress.sv:908``        (control) table builder total kept running
   ===  ============================  ================================================

Diagnosis: the cases never over-fill a table at every code length, never
use long DC codes on every table, and never carry a ring past 256 KB since
reset, so several survivors change outputs that no run reaches. Others
(numbers 1, 5 and 24) change timing or checkpoint placement, which the
specification keeps out of the output, and may not be visible at the ports.
The next step is new cases for each, from the specification.
