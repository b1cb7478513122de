.. =============================================================================
.. 2026-12-22-stall-rings.rst    Both checkpoint indexes full in the stall run
.. =============================================================================

=========================================================
Run stall-rings: both checkpoint indexes full, both rings
=========================================================

The stall run filled only ring 0's checkpoint index (run record mutants-5).
It now goes on, after its own case and without a reset, to a new case,
``index_full``, in which both rings' indexes and both rings fill together
while the egress is held. The bench and the cases were run on the RTL of
commit 7a9368f, which is that of the RTL freeze, with the changes of this
record in the working tree.

Cause
=====

The two skim contexts share one checkpoint port, and an offered entry is
held until the index takes it (specification, sections 4 and 4.5). In the
``stall`` case ring 0 opens long before ring 1, so ring 0's index fills
first, its next entry stays on the port, and ring 1's context stops at its
own next checkpoint with its index far from full. A probe counted 12,904
cycles of the port held by ring 0's full index and none by ring 1's.

Fix
===

The ``index_full`` case, made by the case generator from the reference
model, opens one grayscale image on each ring at checkpoint interval 1,
sent together. Each starts with 400 MCUs of a DC and an EOB symbol, so
each ring has 400 checkpoints within about 1,600 cycles of skim time,
while the lanes can take at most 39 subsegments with the egress held. The
280 high-detail MCUs that follow carry the images to 16,917 and 16,795
bytes, more than a ring. With the egress held for 4,000 cycles both
contexts reach a full index at about the same time, and both rings then
fill behind their stalled skim until ``s_axis_room`` falls on both. The
testbench's README (section 3.4) derives this from the specification.

The sign-off accepts at most twelve bench runs, and a thirteenth run
``+test=index_full`` made its design check fail:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 25 s
           fail bench/runs: 13 runs (at most 12)

The case therefore runs as the second case of ``+test=stall``, which
keeps its place and plusargs in ``design.json``, and ``+test=index_full``
runs it alone from reset outside the list. Two checks were added at the
ports:

- ready low: ``s_axis_tready`` low for more than 64 consecutive cycles
  outside reset fails every run but ``room`` (interface, section 3.7),
  whether a beat is offered or not.
- full rings: the ``index_full`` case fails unless both room bits are low
  together, with both images open, while the egress is held at its start.

Each was seen to fail. With the hold shortened to 1,000 cycles the rings
fill only after the egress opens, and on a copy of the RTL outside the
repository whose ``s_axis_tready`` falls while both room bits are low, the
``small`` run stopped at the new check. The other runs stopped at an
older check first: the ingress wait check, or a wrong egress beat in the
room run.

.. code-block:: text

   BENCH FAIL: test=index_full: the rings were never full together while
   the egress was held at the start (edge 25417)
   BENCH FAIL: test=small seed=6: s_axis_tready low for 65 cycles outside
   reset (edge 247)

Results
=======

All twelve runs of ``make sim`` and of ``make internal-checks`` passed on
the RTL. The stall run's first case ends on the same cycle as before
(33,383), and the other eleven runs kept their cycle counts. Outside the room run,
``s_axis_tready`` was never low for more than 17 cycles.

.. code-block:: text

   jhd_slice_tb: test=stall: 3088 and 2600 beats out, 33383 cycles,
        longest ingress wait 17, longest ready low 17
   jhd_slice_tb: test=stall case=index_full: 2720 and 2720 beats out,
        61801 cycles, longest ingress wait 17, longest ready low 17
   jhd_slice_tb: test=stall case=index_full: both rings full for 1848
        cycles of the start stall

The sign-off's design and bench groups passed with the twelve runs:

.. code-block:: text

   PASS  design       14 of 14 items passed, 27 s
   PASS  bench        15 of 15 items passed, 43 s

A probe in a copy of the repository outside it read the checkpoint port
and the index pointers. The table below gives its counts of cycles for the
stall run's two cases and for ``+test=index_full`` alone. "Port held" is
an entry of that ring on the port while its index is full, as counted in
run mutants-5. "Entry waiting" is an entry of that ring waiting in the
skim while its own index is full, on the port or behind the other ring's
entry.

.. table:: Probe counts (cycles)

   ================================  ===========  ============  ==============
   Count                             ``stall``    stall run,    ``index_full``
                                     case         second case   alone
   ================================  ===========  ============  ==============
   port held, ring 0                 12,904       502           3,147
   port held, ring 1                 0            2,837         182
   entry waiting, ring 0             13,298       3,314         3,297
   entry waiting, ring 1             0            3,441         3,430
   both indexes full                 0            3,355         3,341
   both full, both rooms low, held   0            1,848         1,835
   ================================  ===========  ============  ==============

Both indexes first stood full together 1,352 cycles after the second case
began (1,366 cycles after reset alone), and stayed full through the hold.
The last row counts cycles with both indexes full, both room bits low,
both images open and the egress held, and equals the bench's own count of
both rings full at the ports.

.. table:: Before and after

   ===============================  ==============  ==============
   Figure                           Run mutants-5   This run
   ===============================  ==============  ==============
   ``stall`` run, cycles            33,383          61,801
   ``stall`` run, wall time (RTL)   0.6 s           1.1 s
   all twelve runs, wall time       10 s            10.4 s
   ring 1 port held, stall run      0               2,837
   both indexes full, stall run     0               3,355
   ===============================  ==============  ==============

Not run
=======

The bench was not run on the synthesized or final netlists here, nor in
the four-state simulator. The stall run is now about 69 us of simulated
time, about 27 s at the final netlist's speed in run full-pass-3, against
15 s before. That both indexes fill is shown only by the probe, which is
not part of the repository. The figures depend on the lane count and on
the interleaving of the skim's contexts, and a change to either needs the
probe again.
