.. =============================================================================
.. 2026-12-21-mutants-4.rst    Internal checks for the surviving mutants
.. =============================================================================

=================================================
Run mutants-4: internal checks for the survivors
=================================================

The sign-off mutant check ran again on the RTL and bench of commit
56f3e35, which are those of run mutants-3, with ``--only mutants -j 4``. It
took 950 s and drew the same mutants with the same outcome.

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 950 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved
                equivalent, 1 set aside)

The control draw passed again, at 85 % (at least 70) with 17 of 20 caught,
as the report's second item gives it.

The five survivors of the full draw change nothing that the ports show, so
checks were written on signals inside the design instead. They stand in a
separate top, ``jhd_internal_tb``, which wraps the unchanged testbench. They
cannot enter the sign-off's bench. The mutant check builds the bench
against a flattened netlist of the slice, a single module in which the unit
registers are named like ``\u_bank_array.rr_mask``, and the gate-level runs
use a flattened netlist too. Built against the mutant check's netlist, the
new top stops at its first hierarchical name:

.. code-block:: text

   %Error: tb/internal_checks.sv:39:28: Can't find definition of
   'u_bank_array' in dotted scope/variable: 'bench.dut.u_bank_array'

The sign-off's rules also keep the bench outside ``dut``. The new checks
therefore leave the sign-off figure at 25 of 30, one short of the bar, and
it stays on the open-item list.

Each check was seen to fail on a copy of the RTL changed as the mutant
changes it, outside the repository, and all twelve runs passed with the
checks on the unchanged RTL. The table below gives the outcome for each
survivor. Without the internal checks every run still passed on each of
these copies.

.. table:: Survivors of run mutants-3 and their outcome

   ====  ======================================  =====================================================
   No.   Change                                  Outcome
   ====  ======================================  =====================================================
   1     clock inverted at the gate of lane 1,   caught by the coefficient clock check in 9 of 12
         block register 1, coefficient 42        runs, not counted by the sign-off
   5     round-robin mask of bank 1 never moves  caught by the round-robin check in ``bits``,
                                                 ``stall`` and ``workload``, not counted
   24    ring 0 interval after reset 3, not 2    caught by the checkpoint interval check in 6 of 12
                                                 runs, not counted
   23    constant of a holder hand-over stage    no check: the lane already reports the word when
                                                 the dispatch drops it, which the hand-over rule
                                                 of the specification (section 4.4) allows
   29    over-fill check at length 5 removed     no check: an over-fill at length 5 always over-fills
                                                 length 6, so no input tells the two apart
   ====  ======================================  =====================================================

The failures read as below, one line from one failing run of each.
The subsegment length check was shown on a fifth copy, in which the skim
and the dispatch both used one MCU more than the broadcast interval. Its
output was still exact, and every run failed the check.

.. code-block:: text

   mutant 1, workload:  BENCH FAIL: internal: lane 1 block register 1
                        coefficient 42 clocked off the rising edge (edge 2321)
   mutant 5, bits:      BENCH FAIL: internal: bank 1 granted 000100 twice
                        while requester 4 waited (edge 16761)
   mutant 24, workload: BENCH FAIL: internal: ring 0 image opened with
                        checkpoint interval 3, not 2 (edge 114)
   interval, workload:  BENCH FAIL: internal: ring 0 subsegment of 3 MCUs
                        after MCU 0, not 2 (edge 214)

The sign-off's function groups passed with the new file in place. The bench
itself and ``design.json`` are unchanged.

.. code-block:: text

   PASS  design       14 of 14 items passed, 26 s
   PASS  bench        15 of 15 items passed, 79 s
   PASS  coverage     3 of 3 items passed, 83 s
   figures: bench_cycles=1.3925e+05 bench_symbols_per_kcycle=966

All twelve runs of ``make sim`` passed on the RTL.

Not done
========

Since this run, ``make internal-checks`` builds ``jhd_internal_tb`` and
runs the twelve bench runs in it, and CI runs that target; all twelve
passed on commit 56f3e35. It was run in Verilator only, not in the
four-state simulator. The clock check covers the 384 coefficient gates of
the lanes and none of the other clock gates. The round-robin check bounds
fairness and does not fix the order of the requesters. No mutant run was
made with the internal checks, since the sign-off cannot build them, so
the figures above for them come from hand-made copies and not from the
sign-off's draw.
