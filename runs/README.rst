.. =============================================================================
.. README.rst    Table of runs
.. =============================================================================

====
Runs
====

Each run that decided something has a record in this folder, named by its
date and run name. ``signoff.csv`` is generated: ``signoff run
signoff/jhd_slice.toml --record`` writes the main figures of a whole
sign-off run there, and later runs must stay within 2% of them. It was
last written by run full-pass-12 (commit 795df2b). The table
below gives the stage each run reached and its main figures. Slack figures
are at the slow corner (SS, 0.63 V, 100 C) unless a record says otherwise;
a dash means the stage did not produce the figure.

.. table:: Runs

   ===============  =======  =======================  ========  ========  =====  ========  ===  ==========
   Run              Commit   Stage reached            WNS (ps)  TNS (ps)  Hold   Overflow  DRC  Area (um2)
   ===============  =======  =======================  ========  ========  =====  ========  ===  ==========
   synth-lanes4     7b8d132  placement, repair (3_6)  +39.8     0         --     --        --   36,170
   mutants-1        64824e1  mutants, no draw         --        --        --     --        --   --
   bench-lanes3     6fc9df8  bench, 12 runs           --        --        --     --        --   --
   mutants-2        bb278ae  mutants, 23 of 30        --        --        --     --        --   --
   place-lanes3     61da480  placement, repair (3_6)  +50.0     0         --     0         --   14,501
   early-lanes3     0eccc9e  early sign-off, 3_3      --        --        --     --        --   --
   mutants-3        0eccc9e  mutants, 25 of 30        --        --        --     --        --   --
   route-lanes3     c4582ae  GDS, partial sign-off    +60.1     0         +5.6   2,760     0    20,213
   grt-m6half       b311895  global route             --        --        --     2,986     --   --
   coverage-1       28d21c9  coverage                 --        --        --     --        --   --
   fence-test-1     dfd4c6d  global route             --        --        --     7,237     --   --
   fence-test-2     bc5213d  GDS, flow report         +31.9     0         --     966       0    --
   mutants-4        56f3e35  mutants, 25 of 30        --        --        --     --        --   --
   mutants-5        86c024a  mutants, 26 of 30        --        --        --     --        --   --
   full-pass-1      94fe477  GDS, whole sign-off      +8.3      0         +5.4   821       0    19,974
   full-pass-2      1e2d79f  GDS, SIGNOFF PASS        +8.3      0         +5.4   821       0    19,974
   eco-1            98dfe0a  ECO, stopped             --        --        --     --        --   --
   eco-2            98dfe0a  ECO, partial sign-off    -22.5     -65.5     +3.4   --        --   --
   eco-3            98dfe0a  ECO, partial sign-off    +13.5     0         +1.0   --        --   --
   eco-4            98dfe0a  ECO, port step only      --        --        --     --        --   --
   eco-5            98dfe0a  ECO, partial sign-off    +9.0      0         +1.1   --        --   --
   eco-6            98dfe0a  ECO, router's report     +12.0     0         +3.3   --        --   --
   eco-7            98dfe0a  ECO, router's report     +11.8     0         +3.2   --        --   --
   eco-8            98dfe0a  ECO, partial sign-off    +13.3     0         +1.1   --        --   --
   eco-9            98dfe0a  ECO, router's report     +11.7     0         +5.0   --        --   --
   eco-full-1       e270253  ECO, SIGNOFF OPEN        +13.3     0         +2.4   --        0    19,999
   full-pass-3      49d314a  GDS, SIGNOFF PASS        +8.3      0         +5.4   821       0    19,974
   full-pass-3      49d314a  ECO, SIGNOFF OPEN        +13.3     0         +2.4   --        0    19,999
   stall-rings      7a9368f  bench, 12 runs           --        --        --     --        --   --
   mutants-6        7a9368f  mutants, 26 of 30        --        --        --     --        --   --
   views-1          7a9368f  hand-off views, FAIL     --        --        --     --        --   --
   hold-margin      49d314a  FF hold, estimates       --        --        +5.4   --        --   --
   clock-trunk      7a9368f  trials 1-8, timing       +6.4      0         +12.4  --        --   19,798
   full-pass-4      0216ff1  GDS, SIGNOFF PASS        +60.7     0         +7.7   --        0    20,358
   full-pass-4      0216ff1  ECO, electrical FAIL     +60.4     0         +4.1   --        --   --
   full-pass-5      a678b5f  GDS, SIGNOFF PASS        +30.0     0         +7.6   --        0    20,541
   full-pass-5      a678b5f  ECO, SIGNOFF PASS        +29.9     0         +2.6   --        0    20,548
   views-2          a678b5f  hand-off views, FAIL     --        --        --     --        --   --
   release-1        fd1eac3  GDS, release bars, PASS  +30.0     0         +7.6   --        0    20,541
   release-1        fd1eac3  ECO, release bars, PASS  +29.9     0         +2.6   --        0    20,548
   release-1        fd1eac3  hand-off views, FAIL     --        --        --     --        --   --
   release-chk      5824e7f  GDS, PASS, then cut off  --        --        --     --        --   --
   port-nets-1      0ed9320  port net query           --        --        --     --        --   --
   port-trial-1     0ed9320  GDS, slack, views PASS   +24.4     0         +9.3   --        --   --
   port-trial-1     0ed9320  ECO, slack, views PASS   +24.4     0         +3.1   --        --   --
   full-pass-6      a1c2666  GDS, SIGNOFF PASS        +24.4     0         +9.3   --        0    20,582
   full-pass-6      a1c2666  ECO, SIGNOFF PASS        +24.4     0         +3.1   --        0    20,588
   release-1.1      5addcde  GDS, release bars, PASS  +24.4     0         +9.3   --        0    20,582
   release-1.1      5addcde  ECO, release bars, PASS  +24.4     0         +3.1   --        0    20,588
   release-1.1      5addcde  hand-off views, PASS     --        --        --     --        --   --
   power-1          5addcde  power split, bench run   --        --        --     --        --   --
   memory-gates-1   8a682f0  GDS, slack, power        +43.8     0         +7.4   --        --   --
   xbar-region-1    0f116ef  GDS, slack, electrical   +52.6     0         +4.0   126       --   20,214
   xbar-region-1    0f116ef  ECO, slack, electrical   +52.6     0         +4.5   --        --   20,217
   scan-leaf-1      0f116ef  GDS, timing              +10.8     0         +4.7   --        --   --
   scan-leaf-1      0f116ef  ECO, timing              +14.6     0         +6.5   --        --   --
   full-pass-7      60c95b8  GDS, crossings FAIL      --        --        --     --        --   --
   full-pass-8      8bbcc29  GDS, SIGNOFF PASS        +5.8      0         +8.0   --        0    19,062
   full-pass-8      8bbcc29  ECO, SIGNOFF PASS        +9.6      0         +7.6   --        0    19,066
   release-1.2      dbca2bf  GDS, release bars, PASS  +5.8      0         +8.0   --        0    19,062
   release-1.2      dbca2bf  ECO, release bars, PASS  +9.6      0         +7.6   --        0    19,066
   release-1.2      dbca2bf  hand-off views, PASS     --        --        --     --        --   --
   grt-estimate-1   eece920  GDS, slack, electrical   +28.4     0         +10.3  53        0    18,809
   grade-1          656e399  GDS, slack, electrical   +45.6     0         +9.2   177       0    19,783
   full-pass-9      89cf16d  GDS, SIGNOFF PASS x3     +28.4     0         +7.6   53        0    18,809
   port-faults-1    704c5b8  bench, 17 runs; slack    +38.0     0         +10.2  --        --   --
   full-pass-10     704c5b8  GDS, SIGNOFF PASS x3     +57.2     0         +7.6   42        0    18,784
   full-pass-10     704c5b8  grade, outline FAIL      +29.5     0         +9.7   --        0    19,844
   outline-fix-1    6a4ec86  GDS, outline, slack      +70.8     0         +11.2  65        --   --
   full-pass-11     ecfa981  GDS, SIGNOFF PASS x3     +70.8     0         +7.1   65        0    18,777
   full-pass-11     ecfa981  grade, SIGNOFF PASS      +29.5     0         +9.7   165       0    19,844
   fill-runs-1      a4ffb0a  bench, 18 runs; slack    +33.0     0         +11.0  --        --   --
   full-pass-12     795df2b  GDS, SIGNOFF PASS x3     +33.0     0         +7.3   65        0    19,065
   full-pass-12     795df2b  grade, SIGNOFF PASS      +35.9     0         +9.5   163       0    20,101
   ===============  =======  =======================  ========  ========  =====  ========  ===  ==========

Placement slack is after the extra repair stage with ideal clocks; after
stock placement it was -409.6 ps (TNS -128,891 ps) at four lanes and -115.4
ps (TNS -3,513 ps) at three. Area is the synthesized cell area, and
overflow is the global-route estimate on the placed design. For route-
lanes3 the slack is extracted sign-off slack, hold is the worst at FF,
overflow is global routing's count over the adjusted capacity, DRC is the
router's count, and area is the routed standard-cell area. For fence-test-1
the overflow is the inclusive variant's (the exclusive one gave 5,195); its
commit is the base that the tested script change was made on. For fence-
test-2 the slack is the flow's own report on its extraction, for the kept
variant, whose script the commit holds. For full-pass-1 and full-pass-2 the
figures are read as for route-lanes3, DRC being the router's count (the
sign-off's deck found no judged marker).

The eco runs are the late change on the layout of full-pass-2, each on the
working tree of the commit given, with the script changes that the record
eco-trials describes; eco-full-1 ran the scripts of commit e270253 and its
parent. Their hold figures are at FF with 10 ps of uncertainty. "Partial
sign-off" figures are the sign-off's slack group, "router's report" ones
the router's own extraction at the end of the ECO, in the flow's
constraints. Area is the routed standard-cell area. Run full-pass-3 built
both steppings from a clean checkout, one row each. Run hold-margin built
nothing: it times the first stepping's layout of full-pass-3 at FF with
extracted and estimated parasitics, and its hold figure is the extracted
one.

Runs stall-rings and mutants-6 ran on the working tree of commit 7a9368f
with the bench and case changes that their records give.

Run views-1 wrote and read back the hand-off views of both steppings on
the working tree of commit 7a9368f, with the hand-off changes that its
record gives. It built no layout, so its row has no figure, and its check
failed on 8 to 20 egress clock-to-output arcs of each stepping.

Runs clock-trunk-1 to -8 ran the layout from the clock tree onward on an
earlier placement, with the sign-off's timing and clock groups only; the
row gives trial 8. Run full-pass-4 wrote the first stepping's figures to
``signoff.csv``, and its second stepping failed one pin and was stopped
before its DRC and mutant checks. Run full-pass-5 wrote both steppings'
figures to ``signoff.csv``. Its overflow was not recorded, since the
global route stage reports several passes and no single figure. Run
views-2 read back the views of run full-pass-5's layouts.

Run release-1 is release 1.0: ``make signoff`` with the release bars on a
clean clone of commit fd1eac3, then the hand-off views and their read-back
in the same checkout. It rebuilt both layouts of run full-pass-5 bit for
bit in their DEF and routed netlist, both steppings gave SIGNOFF PASS with
every recorded figure equal, and the read-back failed on the egress
clock-to-output arcs as in run views-2.

Run release-chk repeated run release-1 on a clean clone of commit 5824e7f,
which adds to the release commit only notes, records and the target
``make routed-equiv``. Its first stepping gave SIGNOFF PASS under the
release bars (29 passed); the machine it ran on was then shut down, and
nothing else of it was kept, so its figures are not given. A second start
on the same commit was stopped in placement, since it could not end within
the session. Neither run changes what release 1.0 rests on.

Run port-nets-1 rebuilt the layout of release 1.0 from commit 0ed9320
(its DEF and routed netlist equal to run release-1's) and listed its port
nets by query. Run port-trial-1 ran the layout from the clock tree on, the
late change, the sign-off's slack and electrical groups and the views'
read-back with the output buffers at the pins, on the working tree that
became commit a1c2666, with the one difference that its record gives.
Neither judged DRC, so their DRC column is empty.

Run full-pass-6 is the recording run of release 1.1: both steppings with
the output buffers at the pins, signed off with ``--record``, which wrote
``signoff.csv``. Its before-and-after table against release 1.0 is in its
record.

Run release-1.1 is release 1.1: ``make signoff`` with the release bars on a
clean clone of commit 5addcde, then the hand-off views, their read-back and
the first stepping's routed equivalence proof in the same checkout. It
rebuilt both layouts of run full-pass-6 bit for bit, both steppings gave
SIGNOFF PASS with every recorded figure equal, and the read-back passed at
every corner, within 0.28 ps. A release is named by its commit: release
1.0 is commit fd1eac3 and release 1.1 commit 5addcde.

Run power-1 built nothing. It split the workload power of run
release-1.1's first stepping by cell class and counted the memories'
accesses in the testbench's workload run on the RTL of commit 5addcde.

Run xbar-region-1 built release 1.1's layout to global routing as its
baseline (bit for bit, up to that stage), then the crossbar region sized
from its group (the change of commit 922b848) to GDS, on release 1.1's
RTL, and ran the sign-off's slack, clocks and electrical groups on it,
then the late change with the sign-off's slack and electrical groups. Its
overflow is global routing's count after its passes, before the stage's
repairs. DRC was not judged.

Run scan-leaf-1 built release 1.1's placement with the scan chains stitched
again on the built clock tree and the hold margins of 10 and 8 ps (the
changes of commits 6459ed4 and 989b617, on release 1.1's RTL), and ran the
sign-off's timing groups on both steppings; its area is in its record.

Run release-1.2 rebuilt the layouts of run full-pass-8 bit for bit on a
clean clone of commit dbca2bf, the commit that holds full-pass-8's record,
and is release 1.2.

Run port-faults-1's bench figures are of commit 704c5b8; its slack and
hold are those of its trial layout of an earlier version of the mends (its
record). Run full-pass-10's first row gives the first stepping's setup,
the second stepping's hold and the first stepping's overflow and area; its
second row is the grade. Run outline-fix-1 laid out the slice and the grade
on commit 6a4ec86 and ran the outline check and the sign-off's slack and
electrical groups on both.

Run full-pass-11 is the recording run of release 1.3 on a clean clone of
commit ecfa981, with the hand-off, the views' read-back and the routed
equivalence proofs in the same checkout. Its first row gives the first
stepping's setup, the second stepping's hold and the first stepping's
overflow and area; its second row is the grade.
On its layouts and the record of commit 1c14c8d, all three configurations
also give SIGNOFF PASS under the sign-off's release bars (its record).

Run fill-runs-1's bench figures are of commit a4ffb0a's RTL with the bench
of commit dbe5fbb. Its slack and hold are those of its trial layout of the
first stepping, which run full-pass-12 repeated exactly. Run full-pass-12
is the recording run of release 1.4 on a clean clone of commit 795df2b,
with the hand-off, the views' read-back and the routed equivalence proofs
in the same checkout. Its rows read as run full-pass-11's do.
