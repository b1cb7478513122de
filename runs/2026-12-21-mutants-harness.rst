.. =============================================================================
.. 2026-12-21-mutants-harness.rst    Unmutated bench failing in the mutant run
.. =============================================================================

==================================================
Run mutants-1: the unmutated design hung on ring 1
==================================================

The first sign-off mutant run (``--only mutants``) on commit 64824e1
stopped before drawing any mutant, because the bench did not pass on the
RTL as Yosys reads it, with no mutant switched on.

.. code-block:: text

   error run: with no mutant on, run test=layouts of jhd_slice_tb does not
   pass on the RTL as Yosys reads it: BENCH FAIL: test=layouts: no beat
   moved for 20000 cycles with the egress ready (ring 0 1880 of 1880 beats
   out, ring 1 0 of 1628, ingress 365 of 365 and 36 of 336)

Diagnosis
=========

Every unit read alone by Yosys and simulated beside the others' RTL passed,
and so did the whole design read by the same script and lowered to gates
before it was written out. The failure needed the word-level netlist
written straight to Verilog. Lowering the cells of one type at a time
showed that only the ``$shiftx`` cells mattered. Two writes in the ingress
put a ring's 16 or 20 bits into ``ring_wr_word`` and ``ring_end_pos``
through a part-select with a variable base (``[16*commit_ring +: 16]``).
Yosys builds that write from a ``$shiftx`` with a signed, negative shift for
ring 1, and the Verilog written for it shifts by an unsigned amount, so
ring 1 never saw its words committed.

Fix
===

Commit 2c1f46a writes each ring's slice in a loop over both rings with a
constant base. The RTL means the same, and the bench passed on the RTL
again. No other variable-base part-select write is left in the RTL; the
remaining variable part-selects are reads.

The same commit gave ``m_axis_tuser`` and ``m_axis_tlast`` a reset, after
the project's four-state simulation found them unknown after reset.
