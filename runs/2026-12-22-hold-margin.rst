.. =============================================================================
.. 2026-12-22-hold-margin.rst    Hold margin from estimate to extraction at FF
.. =============================================================================

===========================================================
Run hold-margin: hold margin from estimate to extraction
===========================================================

The layout flow repairs hold to 15 ps over the 5 ps uncertainty, once after
the clock tree on placement estimates and once after global routing on
global route estimates. The flow's settings allow 10 ps of that margin for
the gap between estimated and extracted wires at FF and 5 ps for the second
stepping's 10 ps uncertainty. After extraction the first stepping's worst
hold slack at FF is +5.4 ps, and the second stepping's +2.4 ps. This run
finds where the 9.6 ps went. It is analysis only, and no flow, constraint
or sign-off setting was changed.

All data are those of run full-pass-3, whose layout is that of commit
49d314a: the routed DEFs of both steppings, the sign-off's FF parasitics of
each, the sign-off's timing reports at FF in both modes, and the flow's logs
and route guides of the first stepping. ``make hold-margin-report`` ran
``scripts/hold_margin_report.tcl`` in OpenROAD on the first stepping in
``func`` and ``shift`` (``build/`` held the same DEF and parasitics), and
the script ran once more on the second stepping with its constraints. The
same script also ran in the router with the flow's route guides, so that
the estimates are the ones the flow's repairs used. Its extracted slack
equals the sign-off's (+5.387 ps against 0.005387 ns in ``hold.rpt``). The
clock arrival at every register, with and without the derates, the path
reports with wire delays and the tree branches of the worst endpoints come
from short sessions of their own in the router on the same data, whose
scripts are not kept in the project.

Cause
=====

The margin goes into the clock tree. The global route estimate prices the
clock wires higher than extraction does, and unevenly between branches. At
FF the registers' clock arrives 48.9 ps earlier on average once extracted
(244.0 ps against 292.8 ps), but the difference ranges from 36.2 to 79.7 ps
between registers (6.6 ps standard deviation). That spread is a change of
skew between the launch and capture clocks of a path. The data path delays
change little, by -0.9 ps on average on the scan hops. The check, mostly
the clock reconvergence pessimism removal, grows by 4.8 ps on average,
because the shared part of the tree is faster once extracted and the 5%
derates credit less of it. That loss and the average gain in skew cancel,
so the margin is not spent on average but in the spread.

The spread matters at the scan hops. The hold repair leaves 4,877 of the
28,907 ``SI`` endpoints under 20 ps, within 5 ps above its margin, since a
hop is a bare clock-to-output and one hold buffer. Over the 4,890
endpoints that the estimate leaves under 20 ps, the slack changes by 0.0
ps on average and by -9.5 ps at worst. Endpoints from higher up fall
further, and of those that end inside the margin once extracted the
largest fall is 21.6 ps. The worst endpoint of the extraction stood at
+23.0 ps in the estimate. Of the 30 endpoints under 10 ps once extracted, 24 are
hops whose launch register hangs on the branch ``clkbuf_3_1__f_clk`` and
whose capture register hangs on ``clkbuf_3_2__f_clk``, so the two clocks
share the tree only down to ``clkbuf_2_0_0_clk``. The chains were stitched
by location before the tree was built, so such hops cross branches. Their
launch branch holds the wire from ``clkbuf_leaf_2_clk`` to
``clkbuf_5_5_0_clk``, estimated at 41.0 ps and extracted at 14.8 ps, while
the capture branch's worst wire, from ``clkbuf_2_0_0_clk`` to
``clkbuf_3_2__f_clk``, shrinks only from 49.2 to 32.9 ps. The capture
clock thus gains less than the launch clock, and on the worst path the
skew grows by 14.0 ps.

The other candidates were ruled out. The memory inputs keep their slack
(+15.2 ps estimated, +15.3 ps extracted), and the plain ``D`` pins gain
(+13.9 ps against +17.4 ps). Shift mode gives the same figures as function
mode in every class, since the ``D`` and ``SI`` checks are timed in both and holding
``scan_en`` changes no clock path. The derates only scale the clock error.
Without them the registers' clock arrival differs by 46.5 ps on average,
from 34.5 to 75.9 ps, against 48.9 ps and 36.2 to 79.7 ps with them.

The 9.6 ps lost from the flow's +15.0 ps to the extracted +5.4 ps thus lies
just inside the 10 ps that the flow's settings allow for the wire gap. The
second stepping's 5 ps of added uncertainty then leaves +0.4 ps before the
late change and +2.4 ps after it.

Paths
=====

The worst hold path of the first stepping at FF is the scan hop below, as
the sign-off reports it with the extracted parasitics (ns). Lines of the
common trunk and of the later tree stages are left out.

.. code-block:: text

   Startpoint: u_skim.g_source[1].u_source.slot_data[3][127]$_DFFE_PP_
   Endpoint: g_lane[0].u_lane.u_source.slot_data[3][72]$_DFFE_PP_
        3   17.1486    0.0117    0.0211    0.0908 ^ clkbuf_3_1__f_clk/Y (BUFx12f_ASAP7_75t_L)
       10   36.2480    0.0196    0.0180    0.1088 ^ clkbuf_leaf_2_clk/Y (BUFx24_ASAP7_75t_L)
        1    0.6267    0.0077    0.0356    0.1444 ^ clkbuf_5_5_0_clk/Y (BUFx4_ASAP7_75t_L)
                       0.0166    0.0006    0.2093 ^ u_skim.g_source[1].u_source.slot_data[3][127]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
        1    0.5720    0.0054    0.0168    0.2681 v hold54261/Y (BUFx2_ASAP7_75t_R)
                       0.0054    0.0000    0.2681 v g_lane[0].u_lane.u_source.slot_data[3][72]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R)
        3   35.8692    0.0113    0.0328    0.0792 ^ clkbuf_2_0_0_clk/Y (BUFx16f_ASAP7_75t_L)
        2   17.9594    0.0142    0.0522    0.1313 ^ clkbuf_3_2__f_clk/Y (BUFx12f_ASAP7_75t_L)
                       0.0187    0.0006    0.2581 ^ g_lane[0].u_lane.u_source.slot_data[3][72]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                                 0.0050    0.2631   clock uncertainty
                                -0.0095    0.2536   clock reconvergence pessimism
                                 0.0091    0.2627   library hold time
                                           0.0054   slack (MET)

The router's global route estimate gives the same path +23.0 ps. Its report
below (ps) also gives the wire delay at each input pin, and the clock pins
of both registers arrive over 50 ps later than extracted.

.. code-block:: text

     43.9   12.5   17.1  136.0 ^ clkbuf_leaf_2_clk/Y (BUFx24_ASAP7_75t_L)
           134.9   41.0  176.9 ^ clkbuf_5_5_0_clk/A (BUFx4_ASAP7_75t_L)
      0.7   10.8   27.0  203.9 ^ clkbuf_5_5_0_clk/Y (BUFx4_ASAP7_75t_L)
            17.6    0.6  275.7 ^ u_skim.g_source[1].u_source.slot_data[3][127]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
      0.6    5.5   16.8  335.3 v hold54261/Y (BUFx2_ASAP7_75t_R)
     46.6   12.4   21.9  105.1 ^ clkbuf_2_0_0_clk/Y (BUFx16f_ASAP7_75t_L)
           147.4   49.2  154.3 ^ clkbuf_3_2__f_clk/A (BUFx12f_ASAP7_75t_L)
            20.0    1.0  310.4 ^ g_lane[0].u_lane.u_source.slot_data[3][72]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                  -12.6  302.8   clock reconvergence pessimism
                          23.0   slack (MET)

The report's line for the endpoint inside the margin whose slack fell most
is below: the estimated and extracted slack, then launch, capture, data
and check, each as estimated > extracted.

.. code-block:: text

   DROP global_route func     31.2     9.6   275.0>  208.7   302.0>  251.9    60.1>   57.7     1.9>    4.9  g_lane[2].u_lane.u_source.slot_data[2][42]$_DFFE_PP_/SI <- g_lane[2].u_lane.u_source.slot_data[2][44]$_DFFE_PP_/QN (register_SI)

The table below gives these and two more endpoints in the same terms (ps,
global route estimate > extraction). The third is the endpoint that the
repair left near its margin and that fell most, and the fourth the worst
memory input.

.. table:: Endpoints from estimate to extraction (ps)

   ===================================  ============  ==============  ==============  ============
   Startpoint, endpoint                 Slack         Launch clock    Capture clock   Data delay
   ===================================  ============  ==============  ==============  ============
   skim ``slot_data[3][127]``, lane 0   23.0 > 5.4    275.7 > 209.4   310.4 > 258.1   59.6 > 58.8
   ``slot_data[3][72]/SI``
   lane 2 ``slot_data[2][44]``,         31.2 > 9.6    275.0 > 208.7   302.0 > 251.9   60.1 > 57.7
   ``slot_data[2][42]/SI``
   bank 0 ``data[14]``, bank 1          18.4 > 8.8    232.6 > 192.9   270.0 > 233.3   48.0 > 45.1
   ``data[12]/SI``
   reorder ``staged_data[89]``,         15.2 > 15.3   268.5 > 222.5   322.9 > 266.9   99.3 > 94.6
   ``u_low`` memory ``wd_in[89]``
   ===================================  ============  ==============  ==============  ============

In the first two rows the launch clock arrives 66 ps earlier once extracted
and the capture clock only 50 to 52 ps earlier, so the skew grows by 14 to
16 ps. In the third the skew grows by 3.0 ps, the data delay falls by 2.9
ps and the check grows by 3.6 ps. At the memory input the skew shrinks by
10 ps and covers the rest.

Figures
=======

The worst hold slack of each endpoint class at FF in function mode is given
below, in ps, for each source of parasitics. Shift mode gives the same
figures. Counts are over all 60,622 hold endpoints.

.. table:: Worst hold slack by endpoint class at FF (ps)

   ============================  =======  ============  ============  ============  ==========
   Class                         Count    Global route  Placement     OpenROAD      Extracted,
                                          (router)      (router)      placement     sign-off
   ============================  =======  ============  ============  ============  ==========
   register ``SI``, scan hops    28,907   +14.5         +8.8          -34.6         +5.4
   register ``D``                26,531   +13.9         +17.8         -10.4         +17.4
   register from memories        2,174    +144.0        +152.1        +137.3        +153.2
   register from input ports     217      +27.2         +26.0         -15.7         +25.6
   memory inputs                 2,076    +15.2         +23.0         -2.4          +15.3
   clock gate enables            444      +106.2        +106.8        +106.0        +102.3
   all                           60,622   +13.9         +8.8          -34.6         +5.4
   ``SI`` at 15 to 20 ps         --       4,861         5,285         5,548         5,160
   ``SI`` under 10 ps            --       0             1             982           30
   ============================  =======  ============  ============  ============  ==========

The class counts are those of the extraction, and an endpoint's worst path
may start elsewhere in an estimate. The output ports have a row in the
port table below only, since the router's session picks another reference
register for the port budgets than the sign-off. The change from the router's global route estimate to extraction
is summarized below, in ps, extracted less estimated. The first row gives
the mean and the worst value of each term, the second the mean and the
standard deviation. A larger skew or check lowers the slack.

.. table:: Change from global route estimate to extraction (ps)

   ====================================  ======  ============  ============  ============  ============
   Endpoints                             Count   Slack         Skew          Data delay    Check
   ====================================  ======  ============  ============  ============  ============
   under 20 ps in the estimate           4,890   0.0, -9.5     -5.6, +4.2    -0.8, -5.7    +4.8, +7.9
   every scan hop                        28,907  -0.2, 3.0     -5.4, 2.9     -0.9, 0.7     +4.7, 1.0
   scan hops falling over 5 ps           705     --            --            --            --
   scan hops falling over 10 ps          178     --            --            --            --
   ====================================  ======  ============  ============  ============  ============

Hold at the ports
=================

The worst hold slack on the paths from each input group and to each output
group at FF is given below, with the extracted parasitics and the
constraints' minimum delays of 0 ps from the mean register clock arrival.
Function and shift mode give the same figures in both steppings. ``scan_en``
is held by case analysis in both modes and has no timed path.

.. table:: Hold slack at the port groups, FF, extracted (ps)

   ==========================================  =========  =========  ==================================
   Ports                                       First      Second     Worst path
   ==========================================  =========  =========  ==================================
   ``s_axis_tdata``, ``tkeep``, ``tlast``,     +25.6      +20.6      ``s_axis_tdata[125]`` to
   ``tvalid``                                                        ``u_ingress.capture_data[125]``
   ``m_axis_tready``                           +39.4      +34.3      to ``u_reorder.m_axis_tdata[103]``
   ``rst_n``                                   +40.5      +35.5      to ``u_reset_sync.stage[0]``
   ``scan_in``                                 +30.8      +25.8      ``scan_in[1]`` to
                                                                     ``u_ingress.capture_data[20]/SI``
   ``s_axis_tready``, ``s_axis_room``          +77.7      +72.7      from ``u_ingress.room_q[1]``
   ``m_axis_tdata``, ``tuser``, ``tlast``,     +78.0      +73.0      from ``u_reorder.m_axis_tdata[214]``
   ``tvalid``
   ``scan_out``                                +36.1      +31.1      ``scan_out[5]``
   ==========================================  =========  =========  ==================================

Every figure of the second stepping lies 5.0 to 5.1 ps below the first's,
which is its added uncertainty, so the late change left the port paths
nearly as they were.

Script
======

The script failed as it should on a parasitics file that does not exist,
run directly (``Error: hold_margin_report.tcl, 43 JHD_SPEF:
/var/cache/h-hold/missing/FF.spef cannot be read``, exit 1) and from make
with ``SIGNOFF_OUT`` set to a missing folder (make error 1). Its first
version read the platform's sequential libraries unchanged, and in shift
mode it then found only 19,379 hold endpoints, because OpenSTA drops the
clock gates' rising clock arc once ``scan_en`` makes a condition of their
other arcs true. It now reads copies without that condition and stops when
a register clock pin carries no rising clock. With the unchanged libraries
that check stops it with ``19348 register clock pins carry no rising clock
in shift mode``, exit 1.

Not checked
===========

The router's global route estimate was rebuilt from the flow's route guides
on the routed DEF, at FF alone and in the sign-off's modes. With the
constraints read on that estimate it gives the same worst slack as the
router's own database of that stage, +12.7 ps at ``scan_out[5]`` in
function mode, and not the +15.0 ps of the flow's last repair, which timed
both corners in the flow's mode before its last incremental placement. The
script reads the constraints on the extraction instead, which moves the
port budgets' reference register, so its router figures at the output
ports differ. The
placement estimate of the repair after the clock tree was not rebuilt,
since its netlist was changed by the repair after global routing. OpenROAD's
own estimates price the clock tree far slower than the router's, so its
figures in the table are not those of the flow. Why the estimate prices
those clock wires higher (their layers, vias or length in the global
routes) was not traced. The derates were taken off for the clock arrivals
only, not per endpoint. Hold at SS and TT, setup, and the second stepping's
estimates were not examined. The capture branch's wire above is the trunk
``clknet_2_0_0_clk``, which runs clock-trunk-1 to -8 rebuild with a bound
of 90 um between cells of the tree, and their layout was not analysed here.
No change to the flow was tried.
