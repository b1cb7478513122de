.. =============================================================================
.. 2026-12-21-mutants-3.rst    Mutant draw after the new cases
.. =============================================================================

==============================================
Run mutants-3: mutant draw after the new cases
==============================================

The sign-off mutant check ran again on the RTL of commit bb278ae onwards
(the draw depends only on the RTL text, which is unchanged since) with the
cases extended for the survivors of run mutants-2. It took
692 s at ``-j 6``.

.. code-block:: text

   all: 83.333 % (at least 85), 25 of 30 caught (1 others proved
        equivalent, 1 set aside)
   control: 85 % (at least 70), 17 of 20 caught (2 others proved
        equivalent)

.. table:: Survivors of run mutants-2 and their outcome

   ====  ======================================  =====================================================
   No.   Change                                  Outcome
   ====  ======================================  =====================================================
   13    skim offset bit, ring 1 DC table 0      caught: ``layouts`` now uses long DC codes on every
                                                 table
   27    bit 18 of the rebuilt ring position     caught: ``errors`` carries ring 1 past 256 KB
   1     clock inverted at one coefficient gate  survives: the register is written only while its
                                                 block register is not full and read only while it is
                                                 full, so a write half a cycle early changes no port
   5     round-robin mask never moves            survives: only the order of bank accesses changes,
                                                 which the interface leaves free (workload 139,254
                                                 cycles against 139,252)
   23    constant of a holder hand-over stage    survives: the lane's own holder is already in place,
                                                 so output and cycle count are unchanged
   24    written checkpoint interval 3, not 2    survives: checkpoints move and the output does not
                                                 depend on them; the workload gets faster (994)
   29    over-fill check at length 5 removed     survives: an over-fill at length 5 always over-fills
                                                 length 6, whose check marks the table bad
   ====  ======================================  =====================================================

The control draw passes its bar; its survivors (95, 98 and 101) are a
holder and a position that the skim's own holder covers for the same
cycles, and a builder total that is cleared before it is read.

The bar of 26 of 30 is missed by one mutant. Every survivor left changes
no behaviour that the interface defines at the ports, so no honest bench
check can catch it, and the figure stays on the open-item list. A mutant
of the kind of number 23 or 5 would show in a test of the design's inside,
which the bench may not reach.
