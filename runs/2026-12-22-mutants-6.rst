.. =============================================================================
.. 2026-12-22-mutants-6.rst    Port-level tests tried on survivors 1, 5, 23, 29
.. =============================================================================

===========================================================
Run mutants-6: port-level tests tried on the four survivors
===========================================================

The sign-off's mutant check ran with ``--only bench,mutants -j 4`` on the
RTL of commit 7a9368f, which is that of the RTL freeze, with the bench and
cases of run stall-rings in the working tree: the stall run's second case
with both rings and both checkpoint indexes full, and the ready-low check
in every run but ``room``. The draw was the same as in run mutants-5, and
so were the figures and the survivors. The check ran twice, the second
time after a change to one comment and one local variable of the bench,
with the same result.

.. code-block:: text

   PASS  bench        15 of 15 items passed, 44 s
   PASS  mutants      2 of 2 items passed, 588 s

   all      86.667 % (at least 85), 26 of 30 caught (1 others proved
            equivalent, 1 set aside)
   control  85 % (at least 70), 17 of 20 caught (2 others proved
            equivalent)

Method
======

For each survivor a copy of the RTL outside the repository was changed as
the mutant changes it, two for survivor 23 (the flag starting at 0 and at
1). Every copy passed all twelve runs of ``make sim``. A probe top around
the unchanged testbench, built against each copy and against the RTL,
folded every port into a 64-bit hash in every cycle and recorded, for each
bank requester, its longest wait for a grant. Where the hashes of a copy
and the RTL agree in a run, no check at the ports can tell them apart in
that run. The documents were then read for any bound that the measured
differences could break.

.. table:: Port effect on the twelve runs

   ====  ======================================  ===========  ========================================
   No.   Change                                  Runs with a  Port effect
                                                 port change
   ====  ======================================  ===========  ========================================
   1     clock inverted at the gate of lane 1,   0 of 12      none
         block register 1, coefficient 42
   5     round-robin mask of bank 1 never moves  5 of 12      order and timing of beats only, outputs
                                                              exact; ``workload`` 139,254 cycles
                                                              against 139,252, the others equal
   23    second transfer stage hold flag never   0 of 12      none, with either start value
         loaded
   29    over-fill check at length 5 removed     0 of 12      none
   ====  ======================================  ===========  ========================================

Survivor 5 changes ``errors`` (both runs), ``bits``, ``stall`` and
``workload``. On the RTL and on the copy alike, no requester of any bank
waited more than two cycles for a grant in any run. Three contention
trials were added outside the repository, with two images sent at once on
both rings: 4:4:4 at extreme detail and checkpoint interval 1, a restart
marker after every MCU with 64 fill bytes before it, and 1,500 DC-only
MCUs a ring, each with the egress always ready and at 60%. The longest
wait stayed at two cycles on both, and the cycle counts were equal.

Outcome
=======

No check that follows from the specification and the interface catches
any of the four, so each stays listed with the reason below.

.. table:: Survivors and their outcome

   ====  ============================================================================
   No.   Reason
   ====  ============================================================================
   1     The coefficient is written while its block register fills and read only
         after the register is full (specification, sections 2 and 4.7), so a
         write half a cycle early changes no port in any cycle.
         The internal clock check catches it (run record mutants-4).
   5     Bank accesses are round robin, but the interface leaves their order free
         (section 6) and bounds their effect at the port only by the 64 cycles
         that ``s_axis_tready`` may stay low (section 3.7). Consecutive words lie
         in consecutive banks (specification, section 3), so a reader that bank 1
         has served asks next for another bank, and fixed priority at one bank
         costs a waiter at most a few grants. The measured wait is two cycles,
         and the workload's figure stays at 966 symbols per 1000 cycles.
   23    The lane already reports the word when the dispatch drops it, which the
         hand-over rule allows (specification, section 4.4). Even with both rings
         full and the writer waiting for their release, the ports do not change.
   29    An over-fill at length 5 leaves the first code of length 6 at twice the
         sum of the length-5 code and count, at least 64, so the check at length 6
         marks the table bad whatever its count (interface, section 3.3). The
         ``bad_tables`` case over-fills every length, and no port changes.
   ====  ============================================================================

The control draw's survivors 95, 98 and 101 remain, for the reasons of run
mutants-3. On copies of the RTL, 95 and 98 trip the RTL's own assertion
that the dispatch holder lies below the release pointer, 95 in both
``errors`` runs and 98 in seven runs, but the sign-off reads the RTL
without assertions, and its bench passes on them.

.. table:: Before and after

   ===============================  ==============  ==============
   Figure                           Run mutants-5   This run
   ===============================  ==============  ==============
   mutants caught, all              26 of 30        26 of 30
   mutants caught, control          17 of 20        17 of 20
   mutant check, time at -j 4       715 s           588 s
   ``stall`` run, cycles            33,383          61,801
   ===============================  ==============  ==============

Not run
=======

The hash comparison is not a full comparison of the port traces, and it
covers the twelve runs and three trials only. The mutated copies and the
probes are not in the repository. The bench was not run on the netlists
here, nor in the four-state simulator.
