.. =============================================================================
.. design_review.rst    Review findings on the plan and their tests
.. =============================================================================

==================================
Sestriere-JHD slice: design review
==================================

1. Scope
========

The plan (Sestriere-JHD slice: architecture and implementation plan) was
reviewed against the requirements by working concrete cases through it.
Findings R1 to R14 came from the first review and S1 to S4 from a second
reading of the plan. Each finding below gives its failing case, the fix
taken into the specification, and the test or run that covers it. Bench
runs are named by their plusargs (``+test=NAME``), and cases by their
folder under tests/cases.

2. Findings
===========

The table lists every finding with its severity and coverage.

.. table:: Review findings

   ===  ===========================================  ========  ======================================  =====================================
   No.  Failing case                                 Severity  Fix                                     Covered by
   ===  ===========================================  ========  ======================================  =====================================
   R1   Images carried no ring, so with 100 KB       serious   ring field in every header, DATA of at  run ``workload`` (figure
        images one skim context ran alone for                  most 1 KB interleaved, room per ring,   ``symbols_per_kcycle``), run ``bits``
        84 KB, about 600 symbols per 1000 cycles               figure over the whole run
   R2   Port handshake flops left reset three        serious   port flops held by the first or last    run ``reset``
        edges before the units, so a header was                reset stage, whichever is asserted
        taken by a parser still in reset
   R3   Lane start and block drain made grayscale    serious   next subsegment handed over and         run ``workload`` (grayscale image)
        at the default interval need 31 to 35 lane             prefetched during the current one,
        cycles per 10 symbols                                  two block registers a lane
   R4   A last symbol within 16 bits of the data     serious   ring writer records each image's end,   run ``errors`` (end within 16 bits on
        end waited for a word two images later                 bits past it read as ones               each ring, truncated image)
   R5   Counts summing to 300 wrote 38 words into a  serious   count limits, code space check, writes  run ``bad_tables``
        32-word table and could desynchronize the              confined to the table, every packet
        parser                                                 ended by ``tlast``
   R6   Flow SDC with ``scan_en`` fixed hid shift    serious   flow SDC leaves ``scan_en`` free,       sign-off slack in ``shift`` at the
        hold paths or all gated registers                      sign-off modes fix it                   fast corner; scan shift simulation
                                                                                                       (run full-pass-1)
   R7   An 11-bit predictor of 1500 read back as     serious   DC modulo 2^11, sign-extended, in       run ``dc_walk`` (intervals 2 and 4,
        -548 made output depend on the interval                skim, lanes and model                   same expected output)
   R8   Asynchronous reset assertion contradicted    minor     both edges synchronized, latencies      run ``reset``
        synchronous resets                                     stated in the interface
   R9   Four-symbol blocks saturated the single-     minor     egress reads beats k and k+2 together,  run ``workload``
        port reorder macros                                    bound stated at five symbols a block
   R10  Outline too small for the registers named    minor     outline derived from the first          run records synth-lanes4 and
                                                               synthesis at 50%; size corrected to     place-lanes3
                                                               87,600 cells at three lanes
   R11  Lane table macros at R0 put address pins     minor     MX and R180 allowed, address pins       run record place-lanes3 (stage A
        40 um from the lanes                                   turned toward the lanes                 slack after placement)
   R12  A lane could release words that a stalled    minor     the skim's position is a holder         run ``stall``
        skim had not read
   R13  Reset on every flop, and gated registers     minor     control state only, reset in the gate   four-state simulation after reset
        missed it                                              enable of gated control registers
   R14  Macro pin edge misdescribed, derate left     minor     corrected in the plan                   none needed
        out of the budget
   S1   A lane's waiting subsegment was not a        serious   every lane's waiting start word is a    holder assertion in the bank array,
        holder, so its words could be refilled                 holder, handed over with no gap         which fires in runs ``stall``,
        before it started                                                                              ``workload`` and ``bits`` when the
                                                                                                       waiting holder is removed
   S2   Data beyond the last MCU held its ring       serious   surplus data discarded through the      run ``errors`` (surplus data case)
        until reset                                            final packet, then the image closes
   S3   Room fell too late after a short final       serious   room's update latency specified (two    run ``room``
        packet, so a TABLE could wait in front of              edges after a header), sources keep
        the other ring's data                                  to it
   S4   A lane could not check the number of a       serious   the dispatcher gives each lane the      run ``errors`` (wrong marker inside a
        restart marker inside its subsegment                   next marker's number                    subsegment)
   ===  ===========================================  ========  ======================================  =====================================

3. Release 1.2: memory clocks
=============================

The plan of the gated memory clocks (specification, section 5.1, with the
clock tree of section 9) was reviewed against the requirements alone, by
working the two-cycle recurrences, a read after a gated idle stretch,
reset, scan shift and capture, the stall run and an index memory gated
while the other image writes through it cycle by cycle. The recurrences,
the read after idle, shift and capture, the stall run and the index case
worked as planned. Findings M1 to M6 are listed in the table below.

.. table:: Review findings on the memory clocks

   ===  ===========================================  ========  ======================================  =====================================
   No.  Failing case                                 Severity  Fix                                     Covered by
   ===  ===========================================  ========  ======================================  =====================================
   M1   The plan named an ICGx1 in the wrapper and   serious   the clock tree hook sizes each memory   sign-off ``electrical`` and the clock
        an ICGx5 in the layout but no step that               gate to ICGx5 when it hangs it on the   tree report's slew lines (memory gate
        sizes it, and an ICGx1 would drive the 25             tree, stated in section 9               outputs 71.3 ps at SS at most, run
        fF pin over the 100 ps limit                                                                  memory-gates-1)
   M2   A gate tapped from a leaf behind a register  serious   the tap is found by walking from the    bench on the final netlist
        clock gate would clock its memory only when           clock port through buffers and          (sign-off ``gatesim``) and the
        both enables are high, and decode reads               inverters only, stated in section 9     netlist-to-RTL comparison (``rtl``),
        would be lost                                                                                 which fail on a lost memory edge
   M3   At the first edge of reset an access set up  minor     claim restated from the second edge     white-box memory clock check, which
        before reset completes, against the plan's            of reset                                compares every edge with the enable,
        claim that no memory is clocked in reset                                                      in run ``reset``
   M4   The later memory edge costs the memory       minor     hold of the memory inputs measured at   run record memory-gates-1 (worst
        inputs hold, and the plan counted only                FF and hold buffers counted against     memory input hold +12.4 ps at FF,
        setup                                                  the 10% limit in the layout             hold buffers 13,116)
   M5   If the old buffer stood at the tap, moving   minor     the old buffer stood at the pin too,    clock tree report (register arrival
        the gate to the pin would load the leaf's             stated in section 5.1                   and slew at each level, run
        input net with the wire                                                                       memory-gates-1)
   M6   Sixteen memories at 2.421 mW make 38.7 mW,   minor     corrected                               none needed
        not 38.8
   ===  ===========================================  ========  ======================================  =====================================

4. Release 1.3: the 1 GHz grade
===============================

The plan of the grade (specification, section 11, with sections 5.1, 6, 7
and 9) and the scan and margin sections of release 1.2 (9.1 and 9.2),
which no review had seen, were reviewed against the requirements alone.
The cases were each recurrence stage at 1.000 ns at SS, the skim table's
clock shift, a memory enable at its gate, a port path at each budget, hold
at FF with 10 ps on scan hops, memory inputs and the port registers, shift
mode and the clock tree under 100 ps. The enable, hold, shift and tree
cases showed no fault. The reviewed plan gave the recurrence table from an
earlier report of the same layout, whose skim B path ended elsewhere; the
table was replaced by that of the project's recurrence report before the
review was read, and the findings' arithmetic was checked against both.
Findings G1 to G10 are listed in the table below.

.. table:: Review findings on the 1 GHz grade

   ====  ===========================================  ========  ======================================  =====================================
   No.   Failing case                                 Severity  Fix                                     Covered by
   ====  ===========================================  ========  ======================================  =====================================
   G1    An RTL change for the lanes, applied to all  serious   section 11.1 states that such a change  not needed: the grade closed by cell
         three configurations, rebuilds the first               is a new release of the 900 MHz slice,  choice (run grade-1), so no RTL
         stepping, so the late change no longer                 whose late change runs again on the     changed
         starts from the signed-off database                    new first stepping
   G2    m_axis_tready used 572.2 ps of 578 at 1.111  serious   room given for the grade's own layout   run grade-1 (+69.4 ps at 1.000 ns);
         ns, 105.2 ps over the grade's share of 467,            and for the mended 900 MHz layout,      sign-off slack of the grade (run
         and the plan showed no room                            section 11.3                            full-pass-9)
   G3    A memory clocked every cycle draws more      serious   none in the plan: the figures are the   sign-off ir: 0.41% of the 2% limit
         than the IR-drop figure at its clock pin               requirements' own, and the drop is a    (run full-pass-9); a check with the
         alone (skim table 2.69 mW at 1 GHz against             fifth of the limit                      larger figures was not run
         1.34)
   G4    Section 7 derated the memories' setup and    minor     one rule in section 7 (delay derated,   sign-off slack reports (library setup
         section 11.1 did not; memory figures not               setup not) and the figures marked as    50.0 ps on memory paths)
         marked as estimates                                    estimates
   G5    Section 7's budget left out the capture      minor     section 7 points to the stage formula   none needed
         setup and the clock arrivals                           of section 11.1
   G6    The skim clock shift's bound left out the    minor     bound restated with 1.05 d and buffer   not used in this release
         derate and came in buffer steps that exceed            steps, section 11.2
         it
   G7    The two stitches of section 9.1 give 28,905  minor     not reconciled                          scan shift check of every chain of
         and 28,907 hops on the same tree, two flops                                                    the routed netlists (all flops on a
         apart                                                                                          chain)
   G8    The reset synchronizer's first stage may     minor     none in this release                    none: listed as open
         drive a scan hop as well as the second
         stage, a load on the metastable node
   G9    The late change's 8 ps margin rests on the   minor     none in this release                    sign-off slack of the second stepping
         worst-slack gap of 2.6 ps, a lower bound on                                                    (+7.6 ps at FF, run full-pass-9)
         the fall, not an upper one
   G10   The scan data budget scaled with the period  minor     the grade keeps 222 ps in function      sign-off port check of the grade (run
         (222 to 200 ps) while the stream budgets               mode, in the constraints and its        full-pass-9)
         kept their ns                                          configuration
   ====  ===========================================  ========  ======================================  =====================================
