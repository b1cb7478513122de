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
