.. =============================================================================
.. 2026-12-23-scan-leaf-1.rst    Scan chains by clock leaf and new hold margins
.. =============================================================================

====================================================
Run scan-leaf-1: scan chains by clock leaf
====================================================

Run hold-margin found the first stepping's hold margin spent on scan hops
whose launch and capture flops hang on different branches of the clock
tree. The chains were stitched by location at placement, before the tree
existed. This run stitches them again in the clock tree hook, once the
tree is built and before its repair, and then sets both steppings' hold
repair margins from the gaps that run hold-margin measured.

The layouts were built twice from a clean build folder, on the same
synthesis and floorplan, with ``make flow-place flow-cts flow-grt
flow-route flow-final flow-def`` (8 threads). Pass 1 has the new stitch
and the old margins (15 ps in the flow, 5 ps in the late change). Pass 2
has the new stitch and the margins of the specification (10 ps and 8 ps)
and is the result of this run. Each layout was timed with ``signoff run
signoff/jhd_slice.toml --only timing``, pass 2 also got ``make eco`` (the
late change on pass 2's sign-off parasitics) and ``signoff run
signoff/jhd_slice_eco.toml --only timing``. Pass 2's settings and scripts
are those of commit 3747d92, except the scan script's title line. The placed
database of both passes is that of release 1.1 (``3_place.def``, SHA-256
7a93515e49f0...), since the stitch at placement is unchanged, so the clock
tree is the same and every difference below arises from the stitch after
it and from the margins.

Stitch
======

The hook groups the scan flops by the net at their clock pin, which also
puts the flops behind each clock gate under the gate's own leaves. Whole
leaves are shared out into eight sectors of equal count around the scan
pins, and a leaf on a sector boundary is split between two chains. Each
chain goes out through the inner half of its sector and back through the
outer half in bands of distance, and the flops of each leaf are swept
towards the next leaf. The hook counts the hops before and after:

.. code-block:: text

   Scan stitch on the tree: placement chains, 28905 hops, 22824 change leaf, 19824 change parent, 111509 um
   Scan stitch on the tree: 8 chains of 3614, 3614, 3615, 3614, 3614, 3615, 3614, 3615 flops, 414 buffers removed
   Scan stitch on the tree: leaf chains, 28907 hops, 1495 change leaf, 1268 change parent, 108343 um

Four hops in five changed leaf before, one in nineteen after. The count
before traced 28,905 of the 28,907 hops back to a flop, and the two others
were not examined. The 414 cells removed were buffers that fed scan inputs
of the first stitch only, and hold buffers of the placement's repair among
them. On the routed first stepping the mean hop is 3.7 um against 3.9 um
in release 1.1, but the longest 1% are longer (18.8 um against 12.0 um at
the 99th percentile, 244 hops over 20 um against 68). The long hops were
not examined.

The stitch at placement is kept as a first draft. The layout check of
the placed database and the early sign-off read whole chains there, and
the placement sees the load of a scan input on every flop output.

The figures below compare release 1.1 (run full-pass-6) with both passes.
Hold buffers are counted by ``scripts/check_cells.py`` on the routed DEF
and slacks come from the sign-off's timing reports, worst of ``func``
and ``shift``.

.. table:: Release 1.1 against run scan-leaf-1

   ================================  ============  ============  ============
   Figure                            release 1.1   pass 1        pass 2
   ================================  ============  ============  ============
   hold margin, flow / late change   15 / 5 ps     15 / 5 ps     10 / 8 ps
   hops that change clock leaf       22,824        1,495         1,495
   hold buffers inserted at the      10,117        1,795         1,464
   clock tree repair
   hold buffers inserted at the      6,618         3,200         2,728
   global route repair
   hold buffers, first stepping      16,877        5,133         4,330
   share of cell area, first         6.75%         2.15%         1.80%
   hold buffers, second stepping     16,877        --            4,391
   share of cell area, second        6.75%         --            1.82%
   hold slack, FF, first stepping    +9.3 ps       +11.2 ps      +4.7 ps
   hold slack, FF, second stepping   +3.1 ps       --            +6.5 ps
   setup slack, SS, first stepping   +24.4 ps      +16.6 ps      +10.8 ps
   setup slack, SS, second stepping  +24.4 ps      --            +14.6 ps
   cells added by the late change    86            --            135
   standard cell area, first         20,582 um2    19,554 um2    19,497 um2
   ================================  ============  ============  ============

Both aims are met: hold buffers under 3% of cell area, and the second
stepping's hold at FF at least +5 ps. Of the hold buffers traced along
their chain to the first other cell pin, 13,623 ended at a scan input in
release 1.1 and 733 in pass 2. The late change added 135 cells,
0.11% of the start's 127,146 instances, and moved or resized none.

The worst hold endpoints at FF are below. In pass 2 the first stepping's
is a scan hop between the flops of two bank read registers behind
different clock gates, which share the tree only down to
``clkbuf_3_1_0_clk`` and arrive 44 ps apart.

.. code-block:: text

   pass 1, first   +11.2 ps  u_ingress.capture_last (from its input port)
   pass 2, first    +4.7 ps  u_bank_array.g_bank[7].data[38] -> g_bank[6].data[110]/SI
   pass 2, second   +6.5 ps  u_reorder.staged_data[144] -> u_reorder.u_low.u_macro (memory input)

Setup at SS fell from +24.4 ps to +10.8 ps in the first stepping. Pass 1's
worst path was still the lane's bit-pointer recurrence (``g_lane[1]
bit_pointer[3]`` to ``ab_room[5]``, +16.6 ps). In pass 2 the worst path is
the egress output ``m_axis_tdata[8]``: its register stands about 200 um
east of its pin, and the route to the pin buffer runs through 19 repair
cells, as it did in release 1.1 through 15. The flow's own final report
reads that path at -18.2 ps, against +10.8 ps at sign-off, because the
flow's port budgets keep the reference register chosen when the tree was
built (``u_reorder.block_sub_last[26]``), whose routed clock no longer
lies at the mean arrival. Why the path lost this much between the passes
was not traced.

Late registers at SS
====================

The clock tree report of pass 2 gives the registers' nominal clock
arrival at SS as 382.4 / 404.8 / 496.3 ps (least, mean, most), 387.0 to
419.6 ps at the port registers and 386.6 to 437.2 ps at the 9,567
registers without a clock gate. The late ones all sit behind a gate. The
arrival of every register in release 1.1 was read with the sign-off's SS
parasitics and no derates, in a session of its own whose script is not
kept. All 804 registers over 440 ps lie in the bank array, behind 13
clock gates of 128 flops each: the bank read registers ``g_bank[b].data``
and the reader registers ``g_response[p].response_data``, which are held
in the crossbar region under the bank row. The table lists the latest
groups.

.. table:: Latest gated groups, release 1.1, SS, nominal (ps, um)

   ========================  ===========================  =================  ============
   Registers                 Arrival least / mean / most  Flops at x         Gate at x
   ========================  ===========================  =================  ============
   ``g_response[2]``         464.0 / 479.4 / 489.3        171 to 272         172
   ``g_response[3]``         436.6 / 453.2 / 466.7        148 to 254         156
   ``g_response[4]``         440.1 / 452.4 / 461.7        166 to 269         158
   ``g_response[0]``         442.0 / 453.1 / 461.5        145 to 270         156
   ``g_bank[4]``             447.3 / 452.5 / 460.9        182 to 235         179
   ``g_response[1]``         429.5 / 444.2 / 455.7        151 to 260         157
   ========================  ===========================  =================  ============

Each gate is one ``ICGx1`` and stands at the west end of its flops, which
spread over 50 to 125 um of the crossbar region, y 40 to 78 um. Behind
it the tree builder put three levels of buffers, up to 55 um apart, and
its skew bound does not reach across the gate: it reports the 221 ps from
the clock's arrival at a gate to the gate's last register as within the
bound. On the latest path the gate's output is at 331.3 ps, and the three
levels add 50.2, 40.8 and 58.8 ps, to 489.3 ps at the flop. The cause is
therefore the long subtree behind one weak gate, which the builder does
not balance against the rest of the tree. It is not the memories (their
clock pins arrive at 402.7 to 440.6 ps in pass 2) and not the leaf wires.

These registers cost hold buffers. Of the hold buffers of pass 2 traced
to the first other cell pin, about a quarter end in the bank array: 519 at
the ``D`` pins of ``response_data`` and about 450 more at scan inputs and
crossbar gates, since the late capture clock of the reader registers
meets bank read registers whose clock arrives up to 80 ps earlier.

The tree was not changed. Two trials on pass 2's placed database built
the tree alone. The tree builder's option to copy clock gates changed
nothing (the same latency range, skew and warnings). Moving the 58 gates
that clock 64 flops or more to the centre of their flops before the tree,
from a wrapper around the hook that is not kept, narrowed the builder's
skew from 68.9 to 62.2 ps and the registers' spread by its timer from
133.4 to 127.7 ps, and the clock tree repair inserted 1,453 hold buffers
against 1,464. The gate's place is thus a small part. A real fix feeds
these gates from higher up the tree, or splits each gate in the RTL by
crossbar half, and neither is cheap beside the change to the clock tree
hook that is under way elsewhere.

Checks
======

.. code-block:: text

   SCAN_SHIFT PASS      (first stepping, pass 1 and pass 2; second stepping, pass 2)
   CHECK_CELLS PASS     (pass 1, pass 2 both steppings)
   PASS  slack        36 of 36 items passed   (pass 1, pass 2 both steppings)
   ECO cells: 135 added, 0 start cells resized, 0 moved, 0 removed
   exit status 0        (equivalence jobs of make routed-equiv and make eco, pass 2)

The scan shift check traced eight chains of 3,614 or 3,615 flops, all
28,915 scan flops, and shifted them on both steppings' routed netlists.
The stamp of the scan script was tried on a scratch build folder: a stale
checksum dropped the files of stages 3 to 6 and kept the floorplan, an
unchanged one dropped nothing, and ``flow-cts`` alone after a drop
stopped on the missing ``3_place.odb`` (make error 2).

Not checked
===========

Only the sign-off's timing groups ran, so this is no sign-off of either
stepping: the bench on the netlists, equivalence in the sign-off, layout,
DRC, LVS, IR drop, power and the record check were not run, and
``runs/signoff.csv`` was not renewed. The egress setup loss between the
passes, the flow's port reference register and the hold endpoints' gap
from estimate to extraction on the new chains were not analysed, so the
margins rest on run hold-margin's figures alone. ``make port-nets``,
``make late-change-counts``, ``make four-state`` and CI (``make ci``)
were not run. The placed database is that of release 1.1 bit for bit, so
CI's flow and checks up to global placement see nothing new. Each pass
was built once; no other random draw was tried.
