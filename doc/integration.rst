.. =============================================================================
.. integration.rst    Notes for placing the slice on the stream spine
.. =============================================================================

======================================
Sestriere-JHD slice: integration notes
======================================

1. The block
============

``jhd_slice`` decodes the entropy-coded data of baseline JPEG images into
8x8 blocks of coefficients. It is a flat hard block in ASAP7, clocked at 900
MHz by one clock, ``clk``, and the accelerator places sixteen of them along
its stream spine. The die is 408.672 x 164.700 um and holds 16 memories
(Sestriere-JHD slice: specification, section 8). All 431 signal pins lie on
the long south edge, which faces the spine. The block's supply pins are its
M7 straps, and M8 and M9 are left to the top level. The block comes in two
steppings with the same pins and budgets (section 6), and a 1 GHz grade is
built from the same RTL on a die of its own (section 6.3). What the block
does at its ports is given in the interface document (Sestriere-JHD slice:
interface).

These notes describe release 1.3, commit 704c5b8, in all three
configurations, with the figures of its recording run full-pass-10.
Release 1.2 was commit dbca2bf (run release-1.2), release 1.1 commit
5addcde and release 1.0 commit fd1eac3.

1.1 Changes in release 1.3
--------------------------

For the top level the changes against release 1.2 are the following.

- Function: four faults at the ports are mended. An image whose
  subsegment between two checkpoints is larger than a ring (16 KB), or
  whose checkpoints lie more than 16 KB apart, now decodes, where the
  ring's output stopped before. ``s_axis_room`` of a ring now falls for an
  image opened by a LAYOUT that waited behind the open image, where it
  stayed high. A decode error on the first block of a subsegment no
  longer lets the ring free data that the skim has not yet handed on. The
  error blocks of a bad LAYOUT carry component 0 in ``m_axis_tuser``.
- Interface: the ports, protocol and rules are those of release 1.2. The
  interface document now states several points that it left open, among
  them the bound on the rise of ``s_axis_room``, the end of a block at a
  ZRL that reaches coefficient 63, and that ``m_axis_tready`` is not
  captured by a flip-flop (Sestriere-JHD slice: interface, sections 1,
  3.7 and 5).
- Outline and pins: the die of both steppings is 408.672 x 164.700 um, 0.432
  um narrower than release 1.2's 409.104 x 164.700 um, and every signal pin
  lies 0.192 um further west, at the same pitch and in the same order. The
  floorplan sizes the core from the synthesized cell area, which fell with
  the mends, so the outline that the specification fixes at RTL freeze was
  not kept (Sestriere-JHD slice: specification, section 8). The supply
  straps did not move. The grade keeps the die of 409.104 um, so its signal
  pins lie 0.192 um east of the steppings' (section 6.3).
- Budgets: the port budgets, the pin order and the power grid are those
  of release 1.2.
- Timing: the layouts were built again, so every layout figure of these
  notes is new. The figures that the top level reads moved as follows,
  release 1.2 (run full-pass-8) against release 1.3 (run full-pass-10).

.. table:: Figures at the boundary, release 1.2 against release 1.3

   =============================================  ======================  ======================
   Figure                                         Release 1.2             Release 1.3
   =============================================  ======================  ======================
   die of the steppings                           409.104 x 164.700 um    408.672 x 164.700 um
   first signal pin (``clk``), x                  8.460 um                8.268 um
   mean register clock arrival, SS, nominal       395.5 ps                409.6 ps
   the same, with the sign-off's derates          386.8 ps                400.9 ps
   port register skew, sign-off, SS / TT / FF     13.4 / 12.7 / 12.8 ps   10.0 / 6.5 / 8.4 ps
   worst clock net, SS                            87.6 ps                 78.8 ps
   worst hold slack at FF, first stepping         +8.0 ps                 +10.8 ps
   worst hold slack at FF, second stepping        +7.6 ps                 +7.6 ps
   scan flops                                     28,915                  28,843
   power at TT, workload                          57.11 mW                57.34 mW
   static IR drop, VDD / VSS                      0.40 / 0.34%            0.37 / 0.33%
   =============================================  ======================  ======================

2. Pins
=======

The 431 signal pins lie on M5 at the south edge, each 0.024 um wide and
reaching 0.240 um into the die, at one pitch of 0.912 um (19 M5 tracks)
centred on the edge. ``flow/pin_order.txt`` gives their order from west to
east, one port bit a line, and the floorplan places them in that order. It
is generated by ``flow/pin_order.py``. The groups below give the pin
centres in the layouts of run full-pass-10. The grade's die is 0.432 um
wider, so each of its pins lies 0.192 um east of the same pin of the
steppings.

.. table:: Pin groups on the south edge, west to east (run full-pass-10)

   ========  =====  ===================================================  ================  ================
   Group     Pins   Order                                                x, steppings      x, grade (um)
                                                                         (um)
   ========  =====  ===================================================  ================  ================
   control   19     ``clk``, ``rst_n``, ``scan_en``, ``scan_in[0]`` to   8.268 to 24.684   8.460 to 24.876
                    ``[7]``, ``scan_out[0]`` to ``[7]``
   ingress   149    byte lanes 0 to 15 of ``s_axis_tdata``, each         25.596 to         25.788 to
                    followed by its ``s_axis_tkeep`` bit, then           160.572           160.764
                    ``s_axis_tlast``, ``s_axis_tvalid``,
                    ``s_axis_tready``, ``s_axis_room[0]``, ``[1]``
   egress    263    ``m_axis_tdata[0]`` to ``[255]``,                    161.484 to        161.676 to
                    ``m_axis_tuser[0]`` to ``[3]``, ``m_axis_tlast``,    400.428           400.620
                    ``m_axis_tvalid``, ``m_axis_tready``
   ========  =====  ===================================================  ================  ================

Signal routing inside the block uses M2 to M7 only. The top level reaches
each pin on M5 from the south.

3. Timing at the boundary
=========================

The port budgets below count from the mean clock arrival at the block's
registers, as the sign-off's port check measures them. Every minimum delay
is 0 ps.

.. table:: Port budgets in function mode

   ==========================================  ==========  ===============
   Ports                                       Direction   Budget (ps)
   ==========================================  ==========  ===============
   ``s_axis_tdata``, ``tkeep``, ``tlast``,     input       500 (delay)
   ``tvalid``
   ``s_axis_tready``, ``s_axis_room``          output      555 (delay)
   ``m_axis_tdata``, ``tuser``, ``tlast``,     output      445 (delay)
   ``tvalid``
   ``m_axis_tready``                           input       500 (delay)
   ``rst_n``                                   input       500 (delay)
   ==========================================  ==========  ===============

The stream budgets hold in shift mode as well. The sign-off times every
port with a ``BUFx4_ASAP7_75t_R`` driver and a 4 fF load. Every stream and
reset port reaches a register of its own through buffers and inverters
only, and the clock tree report traced 412 such port registers (run
full-pass-10). ``m_axis_tready`` is the exception. It reaches the load
enables of the egress registers through a few gates, and at TT and FF the
worst setup path of the first stepping runs from it to the egress user
register of ``m_axis_tuser[3]``.

The hold slack that the block leaves on the port paths at FF is the margin
that the top level can spend on clock skew between the spine's registers
and the block's, beyond the hold uncertainty of the stepping. It is
measured for each port group by ``make hold-margin-report``, extracted,
in function mode, with the minimum delays of 0 ps from the mean register
arrival. The report was not run on the layouts of
release 1.3 for these notes, because it runs only after the recording run
has ended, so the figures by port group are not given. The sign-off bounds
them. Its worst hold slack at FF over every endpoint, port paths included,
is +10.8 ps in the first stepping and +7.6 ps in the second, each after
the stepping's own hold uncertainty, and its worst hold slack to an output
port is +68.9 and +63.9 ps, on ``scan_out[4]`` in both (run full-pass-10).
The top level can therefore spend at least 7.6 ps of its own skew on the
ports of either stepping.

3.1 Outputs driven at their pins
--------------------------------

Every output is driven by a ``BUFx6f_ASAP7_75t_R`` in the first row above
its pin (Sestriere-JHD slice: specification, section 8.1), so each output
port net of the steppings is 1.12 to 1.49 um of routed wire (``make
port-nets``, run full-pass-10). The long wire from a register to its
output lies inside the block, between the register and the buffer, where
the timing views hold it, and the top level's load on a pin meets only the
short port net. ``make views-check`` reads the timing views
back and compares their clock-to-output and input hold figures with the
layout, for each port group, corner and stepping, timed nominally from the
``clk`` pin with the sign-off's parasitics (section 6.2). It had not run on
the views of release 1.3 when these notes were written, so those figures,
and how closely the views agree with the layout, are not given for this
release.

4. Clock
========

``clk`` enters at the west end of the south edge. The tree is built from
LVT buffers, no two of its cells more than 90 um apart, and the memories'
clock pins hang on the register tree (Sestriere-JHD slice: specification,
section 9). Every memory is clocked through a clock gate of its own, which
stops its clock in cycles without an access. Every clock net of the
steppings stays under 90 ps at SS (worst 78.8 ps, run full-pass-10), so the
tree meets the second stepping's 100 ps limit too. The clock tree report gave the nominal insertion delays below, from the
``clk`` pin and without the derates of on-chip variation.

.. table:: Clock insertion delay of the first stepping (ps, run full-pass-10)

   ==============  ======  ======================  ======================  ======================
   Sinks           Count   SS least / mean / most  TT least / mean / most  FF least / mean / most
   ==============  ======  ======================  ======================  ======================
   registers       28,843  385.3 / 409.6 / 443.2   289.7 / 302.3 / 326.1   231.1 / 242.4 / 261.6
   port registers  412     399.2 / 408.1 / 413.5   294.7 / 302.5 / 307.0   233.0 / 243.7 / 249.6
   memories        16      407.2 / 422.6 / 431.9   304.3 / 312.4 / 318.7   245.8 / 250.9 / 255.1
   ==============  ======  ======================  ======================  ======================

The port budgets count from the mean register arrival, which is 409.6 ps
after the ``clk`` pin at SS. The sign-off's own figure, with the derates,
is 400.9 ps. The skew at the port registers is given below. The sign-off
measures it by a definition of its own over 429 port registers, and the
clock tree report gives the largest distance of one of its 412 traced port
registers from the mean of all registers, so the two figures differ by a
few ps.

.. table:: Skew at the port registers (ps, run full-pass-10)

   ==================================================  =========  =====  =====  =====
   Figure                                              Stepping   SS     TT     FF
   ==================================================  =========  =====  =====  =====
   port register skew, sign-off (bound 55.6)           first      10.0   6.5    8.4
   largest distance from the mean, clock tree report   first      10.4   7.6    9.4
   port register skew, sign-off (bound 55.6)           second     10.0   6.5    8.4
   largest distance from the mean, clock tree report   second     10.4   7.6    9.4
   ==================================================  =========  =====  =====  =====

The second stepping keeps the first's clock tree, which its sign-off's
comparison with the first stepping confirms, and its clock tree report
gives the first's insertion delays to within 0.1 ps (run full-pass-10).

5. Reset and packet source
==========================

5.1 Reset
---------

``rst_n`` is synchronized inside the block, so the clock must run while it
is low. The edges on which the ports fall and rise, and what a reset ends,
are given in the interface document (Sestriere-JHD slice: interface,
section 7). The tables are undefined after a reset, so the source restarts
each ring with its tables.

5.2 Packet source
-----------------

The packet source keeps the interface document's rules on the order of
packets on a ring and on ``s_axis_room`` for every packet, DATA included
(Sestriere-JHD slice: interface, sections 3.2 and 3.7). A source that
keeps them never sees the port wait for ring space or for a release, and
one that does not can stall both rings.

6. Steppings and hand-off views
===============================

6.1 Steppings
-------------

The block comes in two steppings with the same outline, pins, pin order,
registers, clock tree and port budgets, so the top level can take either
without change. The first stepping is built from the RTL and keeps the
specification's base figures. The second is the late change, which raises
the hold uncertainty from 5 to 10 ps and lowers the signal-net transition
limit from 140 to 100 ps (Sestriere-JHD slice: specification, section 10).

``make signoff`` builds both from a clean checkout. It builds the first
stepping from the RTL to the GDS and runs its sign-off and the project's
own checks. It then runs the late change ECO script on a copy of the first
stepping's signed-off routed database, with the sign-off's parasitics of
that database at SS and FF. The script locks every cell of the first
stepping where it is and as it is, adds buffers only, and puts the fill
back around them. The routed netlist of the result is proved equivalent to
the unchanged RTL, and the second stepping is signed off with a
configuration of its own, which also compares its layout with the first's.
The two steppings are compared below.

.. table:: Steppings (run full-pass-10)

   ========  ====================================  ===========  ==========  ============
   Stepping  Routed database                       Hold         Transition  Verdict
                                                   uncertainty  limit
   ========  ====================================  ===========  ==========  ============
   first     built from the RTL, 113,133 standard  5 ps         140 ps      SIGNOFF PASS
             cells
   second    the first's with 25 buffers added,    10 ps        100 ps      SIGNOFF PASS
             none moved or resized
   ========  ====================================  ===========  ==========  ============

The sign-off's comparison with the first stepping (ports, pins and their
order, outline, logic, clock tree and the placement of every cell of the
first stepping) passed for the second stepping in run full-pass-10 with
no change in any of them, and the sign-off finds no pin at 100 ps or more
(worst 91.2 ps at SS).

6.2 Hand-off views
------------------

``make handoff``, run after ``make signoff``, writes the views of the first
stepping to ``build/handoff/base``, those of the second to
``build/handoff/eco`` and those of the grade to ``build/handoff/1g``, and
``MANIFEST.txt`` in each folder names every file with the run and commit
that made it. The views are listed below.
The corners are the kit's slow (SS, 0.63 V, 100 C), typical (TT) and fast
(FF) standard-cell libraries.

.. table:: Hand-off views of each stepping

   ==================  ================================  ==========  ===========================================
   View                Files                             Corners     Made from
   ==================  ================================  ==========  ===========================================
   routed database     ``jhd_slice.odb``                 any         a copy of the stepping's routed database
   layout              ``jhd_slice.gds``,                any         copies of the stepping's GDS and DEF
                       ``jhd_slice.def``
   netlist             ``jhd_slice.v``                   any         a copy of the routed Verilog netlist
   parasitics          ``jhd_slice_SS.spef``, ``_TT``,   SS, TT, FF  the sign-off's extraction of the stepping
                       ``_FF``
   timing              ``jhd_slice_SS.lib``, ``_TT``,    SS, TT, FF  the routed DEF with that corner's
                       ``_FF``                                       parasitics, in function mode
   abstract            ``jhd_slice.lef``                 any         the routed DEF
   mode constraints    ``jhd_slice_func.sdc``,           TT          each mode's constraints as resolved on
                       ``jhd_slice_shift.sdc``                       the built tree
   source constraints  ``jhd_slice.sdc``, and for the    all modes   copies of the stepping's constraints
                       second ``jhd_slice_eco.sdc``
   pin order           ``pin_order.txt``                 any         a copy of ``flow/pin_order.txt``
   ==================  ================================  ==========  ===========================================

The parasitic and timing views come from the sign-off's extracted
parasitics of their own stepping. Each timing view is written in a session
of its own, because with several corners loaded a timing model can take one
corner's delays for another's. The timing views are made with the clock
propagated through the block's tree, so their arcs count from the ``clk``
pin. Their constraints leave out the input drivers and the output loads of
the sign-off, since the top level drives and loads the pins with its own
cells, and a load in the constraints would be counted twice. The views
carry no on-chip variation derates, so the top level applies its own.

No arc of a timing view starts or ends at a memory pin, so the memories'
typical-only views do not enter the block's port arcs. Inside the block,
paths through the memories are timed at SS and FF with the typical view
under a 10% derate and are estimates.

``make views-check`` reads each stepping's timing views and abstract back
in sessions of their own and compares them with the routed layout.
In run full-pass-10 it runs after the
hand-off, which had not ended when these notes were written, so its
result for release 1.3 is not given.

The routed database is written by the router at database schema revision
0.139, which OpenROAD 26Q2 (revision 0.129) cannot read. The DEF holds the
same layout for other tools.

6.3 The 1 GHz grade
-------------------

The grade is the same RTL with the same pins, pin order, grid and port
budgets in ns, laid out on its own for a 1.000 ns clock with 10 ps of
hold uncertainty and a 100 ps transition limit (Sestriere-JHD slice:
specification, section 11). Its die is 409.104 x 164.700 um, from the
core of the specification's outline, which the grade takes as given. Its
own check holds its die and every pin equal to those of the steppings'
layout. On the layouts of run full-pass-10 it fails on the die and on all
431 signal pins, which lie 0.192 um east of the steppings' (section 1.1),
and passes on the pin order (``make outline-check``). The grade and the
steppings of release 1.3 therefore do not fit the same spine slot
unchanged. The grade's sign-off gave ``SIGNOFF PASS jhd_slice_1g`` (run
full-pass-10).

The clock-to-output and input hold figures of the grade's views are not
given, for the reason of section 3.1.

The hold slack that the grade leaves on its port paths at FF, by port
group, was not measured for these notes (``make hold-margin-report`` with
the grade's folders runs after the recording run). Its sign-off gives
+9.7 ps of hold at FF over every endpoint, port paths included, after
its 10 ps of uncertainty, and +59.2 ps to an output port (``scan_out[2]``).

The clock tree report gave the grade's nominal insertion delays below, from
the ``clk`` pin. The sign-off's port register skew is 17.1, 11.1 and 8.0 ps
at SS, TT and FF (bound 50.0 ps), and the worst clock net reaches 85.2 ps
at SS.

.. table:: Clock insertion delay of the grade (ps, run full-pass-10)

   ==============  ======  ======================  ======================  ======================
   Sinks           Count   SS least / mean / most  TT least / mean / most  FF least / mean / most
   ==============  ======  ======================  ======================  ======================
   registers       28,843  387.8 / 408.1 / 441.2   292.4 / 305.5 / 332.3   236.6 / 247.8 / 271.9
   port registers  412     390.8 / 405.3 / 411.9   294.2 / 304.6 / 310.7   239.6 / 248.1 / 254.4
   memories        16      408.9 / 421.2 / 432.6   307.6 / 315.1 / 325.3   250.8 / 255.3 / 264.2
   ==============  ======  ======================  ======================  ======================

The grade takes 63.52 mW per slice at TT on the workload run at 1.000
ns, and sixteen slices take 1,016.3 mW. The sign-off splits it into
39.61 mW in the memories, 12.53 mW in the sequential cells,
6.91 mW in the clock network and 4.46 mW in the combinational
cells. Of the memories' share, 28.56 mW is the fixed figure of the
grade's limits. The figures are estimates, for the reasons of section 7,
and the split by cell class (``make power-classes``) was not run for
these notes.

7. Power
========

The block's grid is listed below. The core grid reaches M7, and the
memories are joined to it by the M5 straps that cross them.

.. table:: Power grid of the block

   =====  ==========================  ==========  ===========  =====================================
   Layer  Use                         Width (um)  Pitch (um)   Connection
   =====  ==========================  ==========  ===========  =====================================
   M1     rails along every row       0.018       0.54         to M2
   M2     rails along every row       0.018       0.54         to M5 through stacked vias
   M5     vertical straps             0.120       5.4          to M6, and to the memories' M4
                                                               supply stripes
   M6     horizontal straps           0.288       5.4          to M7
   M7     vertical straps, the        0.544       10.8         supply pins for the top's M8 grid
          supply pins
   =====  ==========================  ==========  ===========  =====================================

Each rail has 38 M7 straps, which are its supply pins in the abstract.
Each VSS strap has a VDD strap 1.216 um to its east, centre to centre, and
the straps run the height of the core. In every layout of run full-pass-10
the VSS straps are centred from x = 2.080 to 401.680 um and the VDD straps
from x = 3.296 to 402.896 um. The block's grid stops at M7 and has no
shape on M8 or M9, and the sign-off found no wire above M7 (run
full-pass-10). The top's M8 and M9 grid can therefore run over the whole
block, and its M8 straps connect to the block where they cross the M7
straps.

The block takes 57.34 mW at TT on the workload run in either stepping,
and sixteen slices take 917.4 mW (run full-pass-10). The sign-off splits
it into 35.76 mW in the memories, 11.18 mW in the sequential cells,
6.47 mW in the clock network and 3.94 mW in the combinational cells. Of
the memories' share, 25.60 mW is the fixed figure that the specification's
limits give each memory whether it is used or not. The figures are
estimates, since the memories' power is only what their typical Liberty
and the limits state, and the activity has no glitches (section 9). The
split by cell class and memory clock pin (``make power-classes``) was not
run on the layouts of release 1.3 for these notes.

The static IR drop limit of 2% per rail is shared between the top's grid
and the block's, since the two drops add. The block's share is its
sign-off figure, given below. The sign-off computes it at the power of the
workload run at TT, with an ideal supply at each M7 strap. The figure
holds only if the top's grid feeds every one of the 38 straps of each
rail.

.. table:: Static IR drop of the block and the share left to the top level (run full-pass-10)

   ==============  ====  ==========  ===============
   Configuration   Rail  Block       Left to the top
   ==============  ====  ==========  ===============
   first           VDD   0.37%       1.63%
   first           VSS   0.33%       1.67%
   second          VDD   0.37%       1.63%
   second          VSS   0.33%       1.67%
   grade           VDD   0.71%       1.29%
   grade           VSS   0.39%       1.61%
   ==============  ====  ==========  ===============

The grade's worst VDD drop lies at a clock leaf buffer (4.98 mV at
``clkbuf_leaf_44_clk``).

8. Scan
=======

Every flip-flop is a scan flop, and the flops are stitched into eight
chains from ``scan_in[c]`` to ``scan_out[c]`` once the clock tree is built.
Each chain runs through the flops of one clock leaf buffer after another,
so that only about one hop in twenty changes leaf. The chains fan out from
the scan pins at the west end of the south edge, so both ends of each chain
lie near its pins. ``scan_en`` high shifts every chain and opens
every clock gate, and ``scan_en`` must be held low in function mode. Each
scan flop has an inverting output only, so each hop inverts the data. The
chain order can be traced from the hand-off netlist, and the scan shift
check writes it one flop a line (chain, position and instance). The chains
are listed below.

.. table:: Scan chains of the steppings (run full-pass-10)

   ==========  ========  ===========================================
   Chains      Flops     Note
   ==========  ========  ===========================================
   0, 1, 3,    3,605     the stitch splits the flops in order, so
   4, 6                  chains 2, 5 and 7 take one flop more
   2, 5, 7     3,606
   all eight   28,843    each shift repeats its pattern at the traced
                         length
   ==========  ========  ===========================================

The second stepping has the same 28,843 scan flops on the same eight
chains, and its scan shift check passed (run full-pass-10). The grade's
chains have the same lengths, as traced from its netlist, and its scan
shift check passed (run full-pass-10). The constraints of the scan ports in both
modes are given below. The scan data budgets leave a fifth of the period
to the tester. ``scan_en`` changes only between shift and
capture, tester cycles apart, so its tree to every scan flop takes the
whole period.

.. table:: Scan constraints

   ==================================  ==============  ==============
   Item                                Shift           Function
   ==================================  ==============  ==============
   ``clk`` period                      10.0 ns         1.111 ns
   ``scan_en``                         1               0
   ``scan_in`` input delay, max / min  2,000 / 0 ps    222 / 0 ps
   ``scan_out`` output delay, max /    2,000 / 0 ps    222 / 0 ps
   min
   ``scan_en`` input delay             0 ps            0 ps
   ==================================  ==============  ==============

The grade's function period is 1.000 ns, and its scan budgets in function
mode stay 222 ps. The setup uncertainty is 33 ps in both modes, and the
hold uncertainty is that of the configuration. The shift slack of each
configuration is given below.

.. table:: Slack in shift mode (ps, run full-pass-10)

   =============  ==========  =========
   Configuration  Setup, SS   Hold, FF
   =============  ==========  =========
   first          +7,693.0    +10.8
   second         +7,693.0    +7.6
   grade          +7,640.6    +9.7
   =============  ==========  =========

9. What was not checked
=======================

The sign-off and the project's checks leave the items below unchecked or
only sampled. Each stands for all three configurations unless the table
says otherwise.

.. table:: Checks left out or sampled (run full-pass-10)

   =====================  ===========================================================
   Item                   What was not checked
   =====================  ===========================================================
   DRC                    The deck ran on 140 of the die's 697 windows as the
                          sign-off draws them, so the die has not been checked whole.
                          Markers in rules that stock blocks break too are not
                          judged (65,030 in 12 rules in the first stepping,
                          65,036 in 12 in the second and 65,959 in 11 in the
                          grade).
   LVS                    Metal and vias are traced to the cells' pins and no device
                          is extracted.
   memories               The memories are black boxes in DRC, LVS and power, and
                          their timing is a typical view under a 10% derate.
   antenna                The kit has no antenna rules, so the sign-off judges none.
   equivalence            The routed netlists are proved equal to the RTL with
                          ``scan_en`` at 0 only, and the scan outputs are left out.
                          The sign-off proves every compare point of the first
                          stepping. It rests one register's next state of the
                          second stepping (``u_ingress.claim_end[0][10]``) and
                          two of the grade (``claim_end[0][10]`` and ``[1][10]``)
                          on 20,000 random cycles. The project's own proof of
                          the second stepping's routed netlist covers them for
                          that stepping (``make eco``). The same proof for the
                          first stepping and the grade (``make routed-equiv``)
                          runs after the recording run and had not ended when
                          these notes were written.
   power and IR drop      Activity comes from a simulation without cell delays, so
                          glitch power is not counted. The drop is static only, and
                          current density is not judged.
   hand-off views         The views' clock-tree latency arcs and pin capacitances are
                          not compared, nor are the GDS, database and netlist, which
                          are copies, and the shift-mode constraints are written,
                          not read back.
   =====================  ===========================================================

10. Repository
==============

The folders of the implementation repository are listed below. The
README says what is closed and open and which run its figures come from,
and ``tools/README.rst`` lists the tools, their versions and the step
each one runs.

.. table:: Repository

   ============  ========================================================
   Folder        Contents
   ============  ========================================================
   rtl/          SystemVerilog of the slice, one module a file
   tb/           top-level bench, own-check benches, simulation models
   model/        reference model, JPEG encoder and case generator
   tests/cases/  generated bench cases
   constraints/  SDC for the modes ``func`` and ``shift`` and the flow
   flow/         layout settings, floorplan, pin, macro, grid, scan and
                 port-net hooks
   eco/          late change ECO script and settings
   tools/        synthesis script, flow include, tool notes
   scripts/      own checks beside the sign-off
   signoff/      sign-off configuration, locked limits, open items
   doc/          specification, interface, integration notes, review
   runs/         run table and run records
   ============  ========================================================
