.. =============================================================================
.. 2026-12-23-port-faults-1.rst    Four port faults mended, bench and trial layout
.. =============================================================================

=====================================================
Run port-faults-1: four port faults and their mends
=====================================================

Four behaviours of commit b03fb35 broke the interface document on legal
input. Each has a bench run of its own, written from the interface
document, that fails on the RTL of b03fb35 and passes on commit 704c5b8.
The bench of 704c5b8 was run on both RTLs (``make sim``, Verilator), with
the same case files.

Faults and mends
================

1. A checkpoint subsegment larger than a ring stopped the ring. The
   skim's holder stayed on its subsegment's start word until the next
   checkpoint, so the ring could not be written past 16 KB beyond it and
   the skim never reached the end of the subsegment. The holder now
   follows the skim's read position once the index has taken the
   checkpoint entry, and stops at the word of the next bit once the next
   checkpoint is due (aec9cc4). The skim has a new assertion that its
   holder never passes the word of its next bit; it failed on a variant
   whose holder followed the fetch word, which was not committed.
2. With the holder moving, two checkpoints can lie more than 16 KB apart,
   and the dispatcher rebuilt a position from the previous entry's, which
   assumed less. The run ``long_intervals`` (subsegments of 17.8 to 21.4
   KB) stopped on the bank array's holder assertion with mend 1 alone. An
   entry now stores 15 bits of its position, and the dispatcher rebuilds
   the rest from the ring's written words, which never run more than 16
   KB past a held start word (a35250b). The two position registers of
   each ring (80 flip-flops) are gone.
3. ``s_axis_room`` stayed high through an image opened by a LAYOUT that
   had waited behind the open image, because the old image's close
   cleared the ring's open flag. The flags now count LAYOUTs taken but
   not yet acted on, up to four a ring (2239a8d).
4. The release pointer could pass a checkpoint that the skim had not yet
   handed to the index, when a decode error fell on the first block of a
   subsegment: the bank array ignored the skim's holder while the ring
   discarded. It now counts every valid holder (02e51a3). The assertion
   that found it is unchanged.
5. Error blocks of a bad LAYOUT carried the LAYOUT's component bytes.
   The components are cleared when a bad LAYOUT fires (736f6be), and the
   reference model gives component 0 too (76c03ae).

Bench runs
==========

The new runs and their first failing line on the RTL of b03fb35 are
listed below.

.. table:: New bench runs on b03fb35 and on 704c5b8

   =============================  =====  ========================================================  ========
   Run                            Fault  On b03fb35                                                704c5b8
   =============================  =====  ========================================================  ========
   ``long_subsegment``            1      no beat moved for 20000 cycles with the egress ready      PASS
                                         (ring 0 344 of 800 beats out), edge 31381
   ``long_intervals``             1, 2   no beat moved for 20000 cycles with the egress ready      PASS
                                         (ring 0 344 of 1200 beats out), edge 31407
   ``room_layout +ready_pct=5``   3      s_axis_room[0] still high two edges after a final DATA    PASS
                                         header, edge 5764
   ``error_starts``               4      assertion: dispatch holder below the release pointer of   PASS
                                         ring 0, at 209 ns
   ``bad_layout``                 5      ring 0 beat 0 (image 0, block 0): tuser a, expected 8,    PASS
                                         edge 223
   =============================  =====  ========================================================  ========

On 704c5b8 all 17 runs of ``make sim`` and of ``make internal-checks``
end in BENCH PASS, ``make four-state`` passes, ``make model-test`` passes
14 tests and ``make lint`` gives no warning. The workload figure is 966
symbols per 1000 cycles on both RTLs (139,252 cycles). The 12 earlier runs
pass on b03fb35 with the new bench, and every earlier case file is
unchanged.

``error_starts`` sees fault 4 only through the bank array's assertion.
With the assertion reduced to a message, the output at the ports stayed
exact, so on a netlist, where the assertion does not exist, the run
checks the output alone.

Trial layout
============

Before the recording run, the 900 MHz slice and the grade were laid out
from an earlier version of the mends, whose skim holder followed the read
position on the window check of stage A rather than on stage B (the RTL of
commit 736f6be otherwise), and the 900 MHz layout was judged by ``signoff
run --only slack,electrical``:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 373 s
   figures: period_ns=1.111 setup_slack_ns=0.038044 hold_slack_ns=0.01015

The grade's own flow report gave +21.5 ps of setup at 1.000 ns. The
recording run full-pass-10 gives the figures of the final RTL.

Sign-off bench
==============

The first recording run, on commit 27211bb with the five runs added to
``design.json``, stopped in the sign-off's design group, which allows the
bench twelve runs:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 64 s
           fail bench/runs: 17 runs (at most 12)

The run was stopped. The twelve runs stay in ``design.json``, and the five
new ones are an extra bench of the sign-off's mutant and coverage checks
(commit 704c5b8), which the sign-off runs without a mutant too. The
function groups on 704c5b8:

.. code-block:: text

   PASS  design       14 of 14 items passed, 6 s
   PASS  bench        15 of 15 items passed, 23 s
   PASS  coverage     3 of 3 items passed, 26 s
   PASS  mutants      2 of 2 items passed, 311 s
           note: all: 86.7% by the design's own bench alone, which is what binds at a release
           note: control: 90.0% by the design's own bench alone, which is what binds at a release

Six mutants survive: 1, 5, 23 and 28 of the general draw, and 95 and 100
of the control draw. Number 28 is the over-fill check at code length 5,
survivor 29 of run mutants-6 under a new number. Number 100 holds the
table builder's update condition true, so its registers also step while
it is idle; each build loads them again at its start. The control draw's
survivors 98 and 101 of run mutants-6 are not among them. The sign-off's release bars count the
twelve runs of ``design.json`` alone, so the five new runs do not count
towards its mutant figures at a release.

Not checked
===========

Survivor 100 was not answered with a new test.
