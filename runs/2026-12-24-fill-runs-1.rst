.. =============================================================================
.. 2026-12-24-fill-runs-1.rst    Fill runs longer than a ring, mend and bench
.. =============================================================================

================================================
Run fill-runs-1: fill runs longer than a ring
================================================

A run of fill bytes longer than the ring's free space stopped the ring of
release 1.3 (commit cd9a87c). Fill bytes may come in any number before a
marker (ITU-T T.81, section B.1.1.2), and the slice also skips them in
front of a stuffed 0xFF (interface, section 5), so any image must pass a
16 KB ring (interface, section 6). The mend is commit a4ffb0a, and the
bench run ``fill_runs`` (commits 04328e3 and dbe5fbb) fails on the RTL of
cd9a87c and passes on a4ffb0a. The bench of dbe5fbb was run on both RTLs
with the same case files (``make sim``, Verilator).

Cause and mend
==============

Three things held the ring behind a reader in front of a fill run.

1. The skim's holder moved only in stage B of an issued symbol, to the
   word of that symbol's first bit, and not at all while a restart marker
   was sought. A symbol issued only from a full window of 27 clean bits,
   and the bits that filled it lay past the fill run, so the holder stayed
   in front of the run while the bit source read through it. The ring
   writer stopped 1024 words past the holder.
2. A checkpoint entry was taken only with the first symbol of its
   subsegment, which needed the same full window.
3. The bit source gave each clean byte the position after the clean byte
   before it, so the fill bytes in front of a byte counted as its own.

The bit source now gives a clean byte its own position, or that of the
0xFF before it for a stuffed 0xFF, and keeps all 20 bits of it. It
reports a restart position, where parsing from a clear state gives the
clean bytes still to come, which steps through fill bytes as they are
read. The skim probes a symbol while its window is short: one that fits
in the clean bits issues, one that does not shows that no checkpoint can
start before the restart position. The skim's holder follows the restart
position while a marker is sought, while no clean bit is left and while
the next symbol is known to end past the clean bits, never moves back,
and still stops on a due checkpoint. A checkpoint is taken in its
context's turn once the entry register is free. The lanes probe in the
same way, so a lane finishes a subsegment that ends in front of a fill
run while its waiting slot holds the next one. The reference model has no
ring and already skips fill bytes, so it is unchanged. Specification
sections 4.4, 4.5 and 5.1 say the same (d0e9677).

Bench
=====

The case ``fill_runs`` holds 15 images, generated and checked against the
reference model by ``model/gen_cases.py``. Its contents are listed in the
testbench cases document, section 2. The run's first failing line on each
RTL is given below.

.. table:: Run fill_runs on four RTLs

   ================================  ===========================================================
   RTL                               Result
   ================================  ===========================================================
   cd9a87c (release 1.3)             BENCH FAIL: no beat moved for 20000 cycles with the egress
                                     ready (ring 0 4 of 1364 beats out, ring 1 4 of 1112,
                                     ingress 986 of 10280 and 986 of 8462), edge 22233
   a4ffb0a without the lane probe    BENCH FAIL: no beat moved for 20000 cycles (ring 0 92 of
   (not committed)                   1364 beats out, ring 1 308 of 1112), edge 49803
   a4ffb0a, lane 1's probe never     BENCH FAIL: the same, edge 49778
   fits (not committed)
   a4ffb0a                           BENCH PASS, 78,939 cycles
   ================================  ===========================================================

The first version of the case (04328e3) had one cluster of eight
checkpoint starts in the 4 bytes before a run. It failed without the
lane probe in every lane, but passed with lane 1's probe alone stuck at
no fit, a survivor of the sign-off's mutant check. The six cluster images
of dbe5fbb, shifted by four MCUs each so that the stuck subsegment lands
on each lane in turn, fail that variant too.

All eighteen bench runs pass on a4ffb0a in ``make sim`` and ``make
internal-checks``; four-state, model-test and lint pass. The workload
throughput rose from 966 to 972 symbols per 1000 cycles, since a symbol
that fits no longer waits for a full window.

The skim's holder assertion now checks each checkpoint's start word
against the holder when the checkpoint is taken. It failed on a variant
whose holder followed the restart position in every state (``layouts``
at 219 ns, ``long_intervals`` at 17,553 ns), which was not committed.

Trial layout
============

Both layouts were built from a4ffb0a in the working checkout at four
threads, and ``jhd_slice`` was signed off on the first (commit 962496d's
bench). Every group passed but the record, which compares with release
1.3's figures: setup slack at SS +33.0 ps against +70.8 ps recorded, and
wire length 1.1848 m against 1.1558 m. The worst setup paths run from
``u_ingress.packet_left`` to ``u_ingress.claim_end``, logic that the mend
does not touch, on a placement that moved with 160 more synthesized
cells. The first stepping has 114,684 cells as the sign-off counts them,
so the late change's goal became 3,440 (795df2b). The grade was not
signed off in the trial.

The mutant check left seven survivors, listed in the testbench cases
document, section 4. The skim holder's check that no checkpoint is due is
new among them and cannot be shown by any stream, since a due checkpoint
is taken in its context's next turn.
