.. =============================================================================
.. 2026-12-23-grt-estimate-1.rst    Global route estimate of the clock tree
.. =============================================================================

=======================================================
Run grt-estimate-1: the global route estimate of clocks
=======================================================

In release 1.2 the setup slack at SS fell to +5.8 ps, on ``m_axis_tready``
into the egress registers. The hold repair after global routing had put
seven hold buffers on that path, because its estimate placed the egress
registers' clock branch (``clkbuf_leaf_1_clk`` to ``clkbuf_leaf_149_clk``)
late at FF. Extracted, the path kept +94.7 ps of hold. This run traced the
estimate's error to its cause on release 1.2's own databases (clean clone
of dbca2bf, run release-1.2), mended it in the flow, and built the 900 MHz
slice again from release 1.2's clock tree database.

Cause
=====

The same tree (``4_cts``) was timed at FF in the router's session, once on
the placement estimate as the clock tree stage sees it, once on the global
route estimate as the flow made it, and once with variants of that
estimate. The routed layout was timed with the sign-off's parasitics. The
table gives the capture clock of the egress valid register on the hold
check, and the error of the early arrival at all 28,931 register clock
pins against extraction.

.. table:: Clock arrival at FF by estimate (ps)

   =====================================  ==========  ==========  ==========  ===========
   Estimate                               Egress      Error,      Deviation   Egress less
                                          branch      mean                    reference
   =====================================  ==========  ==========  ==========  ===========
   placement (clock wires as M5)          257.1       +6.9        2.8         +4.8
   global route, as the flow made it      313.6       +38.2       16.1        +46.8
   global route, clock layers M6 to M7    273.0       +14.9       4.6         +21.9
   global route, extraction rules read    240.7       -5.6        3.0         +5.3
   extracted (sign-off parasitics)        --          --          --          +12.9
   =====================================  ==========  ==========  ==========  ===========

The router's log states how the flow's estimate was made:

.. code-block:: text

   [INFO EST-0322] Estimates go by ... set_layer_rc alone. After set_extraction_rules_file they foretell extraction.
   [INFO EST-0326] Clock trunks are priced by the layers on which they will be routed, not by set_wire_rc -clock

Without extraction rules the estimate prices each clock trunk by the
platform's layer table over the clock layers that it may take, M4 to M7,
and on its global route, which runs staircase-wise over M4, M5 and M6. The
detailed router then puts the trunks on M6 and M7. On the egress branch
the stages above the leaves grew most: ``clkbuf_2_0_0_clk`` 34.0 ps on the
placement estimate, 44.9 ps on the global route estimate and 33.7 ps
extracted, ``clkbuf_3_0__f_clk`` 32.9, 53.8 and 38.2 ps. The wire of
``clknet_2_0_0_clk`` was priced at 21.3 fF against 14.3 fF at placement,
and the routed DEF has 71.6 of its 96 um on M6.

.. code-block:: text

   routed wire by layer (um)  clknet_1_0_0_clk  M4 3.9   M5 4.1   M6 68.4  M7 15.8
                              clknet_2_0_0_clk  M4 16.1  M5 4.8   M6 71.6  M7 3.0
                              clknet_3_0__f_clk M4 0.2   M5 1.5   M6 86.8  M7 1.6
                              clknet_leaf_1_clk M4 1.7   M5 0.4   M6 63.9  M7 43.0

The egress branch runs through four trunk nets of about 90 um each, and the
port budgets' reference register through short ones, so the branch came
46.8 ps after the reference in the estimate against 12.9 ps extracted, and the
hold repair padded every path from ``m_axis_tready`` into it by the
difference. Raising the clock layers to M6 alone leaves a 14.9 ps mean
error. With the platform's extraction rules read, the estimate comes within
-5.6 ps on average and 3.0 ps of deviation, and these are the rules that
the sign-off extracts with.

Fix
===

A hook before global routing (``tools/grt_estimate.tcl``) reads the
platform's extraction rules for the stage's estimates, in every
configuration. The placement and clock tree stages keep their estimate,
whose error is small and even (+6.9 ps, 2.8 ps of deviation).

Result
======

The 900 MHz slice was built again from release 1.2's ``4_cts`` database
with the hook (``make -f tools/flow.mk flow-grt flow-route flow-final``,
THREADS=4, ROUTE_THREADS=8), and the sign-off's slack and electrical
groups ran on it (``signoff run signoff/jhd_slice.toml --only
slack,electrical``, both PASS).

.. table:: First stepping before and after the fix

   =======================================  =============  ===============
   Figure                                   release-1.2    grt-estimate-1
   =======================================  =============  ===============
   hold endpoints repaired after GRT        1,181          13
   hold buffers put in after GRT            3,705          900
   setup buffers put in after GRT           524            0
   hold buffers in the layout               5,827          3,022
   hold buffers, share of cell area         2.47%          1.32%
   standard cells                           115,865        113,274
   setup slack at SS, sign-off              +5.8 ps        +28.4 ps
   hold slack at FF, sign-off               +8.0 ps        +10.3 ps
   ``m_axis_tready`` setup at SS            +5.8 ps        +104.0 ps
   hold buffers on that worst path          7              2
   global route overflow (H / V / total)    3 / 3 / 94     3 / 2 / 53
   =======================================  =============  ===============

The margin came back on the port path itself. The worst setup path is now
the skim's ``bit_pointer`` to ``hold_word`` at +28.4 ps. With the grade's
10 ps hold uncertainty in view, the fall of hold slack from the new
estimate to extraction was measured on this layout at FF: on the 798
endpoints under 20 ps in the estimate it was +0.3 ps on average and 4.2
ps at worst (99% within 2.6 ps), nearly all on scan hops of the code
registers, against 9.5 ps at worst in run hold-margin. The flow's 10 ps
hold margin is kept.

Not checked
===========

Only the slack and electrical groups ran on this layout. The late change,
the rest of the sign-off and the own checks ran in the recording run that
followed. The trunks' staircase route and the layer pricing were read from
the guides, the routed DEF and the log; the estimator's inner workings were
not inspected.
