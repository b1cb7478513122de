.. =============================================================================
.. 2026-12-21-mutants-5.rst    Held-block check catches survivor 24
.. =============================================================================

==================================================
Run mutants-5: held-block check in the stall run
==================================================

The sign-off's mutant check ran with ``--only bench,mutants -j 4`` on the
RTL of commit 94fe477, which is that of run mutants-3, with the bench and
the ``stall`` case changed as below. The bench group took 25 s and the
mutant check 715 s. The draw was the same, and survivor 24 is now caught.

.. code-block:: text

   PASS  bench        15 of 15 items passed, 25 s
   FAIL  mutants      2 of 3 items passed, 715 s
           fail pending/all: nothing fails under the pending row
                jhd_slice:mutants:all: remove the row

The report gives the two draws as below, and ``mutants.csv`` has mutant 24
caught by ``test=stall``.

.. code-block:: text

   all      pass  86.667 % (at least 85), 26 of 30 caught (1 others proved
                  equivalent, 1 set aside)
   control  pass  85 % (at least 70), 17 of 20 caught (2 others proved
                  equivalent)

The row was then removed from ``signoff/pending``, and the same command
passed on the tree of this change, with the same draw and figures.

.. code-block:: text

   PASS  bench        15 of 15 items passed, 23 s
   PASS  mutants      2 of 2 items passed, 719 s

The design and coverage groups passed on it as well (14 of 14 and 3 of 3
items).

Cause and fix
=============

Mutant 24 makes ring 0's checkpoint interval 3 after reset instead of 2.
The output never depends on the interval, but the interval sets the size
of a lane's work. A 4:2:0 subsegment of 2 MCUs is 12 blocks, which a lane
can hold whole in its 10 reorder slots and 2 block registers. At 3 MCUs it
is 18 blocks, and a lane that finds the egress held stops with 6 blocks of
it still to decode.

The ``stall`` case now opens ring 0 with a 4:2:0 image of 12 high-detail
MCUs, sent without a CONFIG, and the stall run keeps ring 1 back until that
image has left. After the 6,000-cycle start stall, the first 36 blocks, the
first three subsegments, must leave on 144 consecutive ready cycles. The
bench's README (section 3.3) derives that number from the specification
and the interface. The rest of the case is unchanged.

On a copy of the RTL outside the repository, with the reset value of ring
0's interval set to 3, the stall run failed and the other eleven passed.

.. code-block:: text

   BENCH FAIL: test=stall: egress idle after 13 of the 36 blocks held
   through the start stall (edge 6056)

A probe with the same image alone and the egress held 5,000 cycles gave a
first burst of 164 beats on the RTL and of 56 beats on that copy.

.. table:: Before and after

   ===============================  ==============  ==============
   Figure                           Run mutants-4   This run
   ===============================  ==============  ==============
   mutants caught, all              25 of 30        26 of 30
   mutants caught, control          17 of 20        17 of 20
   ``stall`` run, cycles            29,704          33,383
   ``stall`` case, symbols          2,700           4,043
   ===============================  ==============  ==============

All twelve runs of ``make sim`` and of ``make internal-checks`` passed on
the RTL with the new case.

Survivors left
==============

Survivors 1, 5, 23 and 29 remain, for the reasons of run mutants-4. The
new bench was also run on a copy with survivor 5 (the round-robin mask of
bank 1 never moves), and all twelve runs passed. A reader that bank 1 has
served asks next for another bank, so the fixed priority costs a few
cycles and stays far inside the 64 cycles that ``s_axis_tready`` may stay
low (interface, section 3.7).

Not checked
===========

The new stall run was not run in the four-state simulator. It passed at
gate level later, on the synthesized and the final netlist, in the record
run of full-pass-1 (gatesim, 24 of 24 items). A probe counted the cycles in which a full index held back the
skim's checkpoint: 18,442 on ring 0 before the change and 12,904 after,
and none on ring 1 in either case. Only ring 0's index fills in this run.
