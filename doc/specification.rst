.. =============================================================================
.. specification.rst    Slice specification and unit contracts
.. =============================================================================

==================================
Sestriere-JHD slice: specification
==================================

1. Design
=========

The slice ``jhd_slice`` decodes the entropy-coded segments of baseline
JPEG images into 8x8 blocks of 16-bit quantized coefficients in natural
order, with DC restored. It runs on one clock, ``clk``, at 900 MHz
(1.111 ns) in ASAP7 and is hardened flat as one level. The ports, packet
formats and the behaviour seen at the ports are given in the interface
document (Sestriere-JHD slice: interface). This document gives the units,
their contracts, the memories, clocking and reset, and the floorplan.

Decoding takes two passes over the same data. The skim unit finds every
symbol boundary of the two open images, one context each, and records a
checkpoint every ``interval`` MCUs (2 by default). ``LANES`` decode lanes
then decode the subsegments between checkpoints in parallel and form the
coefficients. The reorder unit returns each image's blocks in stream
order.

The bit-pointer recurrence is two cycles long, table read included, and
cannot be deepened. The skim interleaves its two contexts cycle by cycle
and so decodes one symbol a cycle in total. Each lane runs the same
recurrence on one subsegment at one symbol every two cycles.

2. Units
========

The units are one module each, instantiated by ``jhd_slice``. The plain
wrappers are listed in section 5.

.. table:: Units

   ====================  ========================================================
   Module                Contents
   ====================  ========================================================
   ``jhd_ingress``       input skid buffer, packet parser, room flags, ring
                         writer with end offsets, table builder, table and
                         layout broadcast
   ``jhd_bank_array``    eight bank wrappers, per-bank arbiters, registered
                         read crossbar, ring release and image close
   ``jhd_skim``          two decode contexts, code registers of eight tables,
                         skim table macro, checkpoint writer
   ``jhd_dispatch``      two index wrappers, dispatch with one waiting
                         subsegment per lane, dispatch order to the reorder
   ``jhd_lane``          one decode context, code registers, lane table macro,
                         coefficient forming, two block registers
   ``jhd_reorder``       reorder wrappers, per-lane block queues, egress
                         arbiter and output skid buffer
   ====================  ========================================================

Shared submodules of the skim and the lane (bit source, symbol decoder,
coefficient step, value extension, code registers) are modules of their
own, one a file.

2.1 Lane count and size
-----------------------

``LANES`` is 3. The first synthesis at four lanes gave 103,054 cells
(34,604 flip-flops), about twice the plan's 48,000, because the skim and
every lane keep the code registers of all eight tables (2,112 flip-flops
each) and a lane holds two 64 x 16 block registers. A lane is about 14,600
cells. Three lanes come nearest the planned size and stay under the
specification's ceiling of 96,000 cells, and the workload still decodes
more than the limit of 950 symbols per 1000 cycles (966 in run records
synth-lanes4 and bench-lanes3, 972 in release 1.4, run full-pass-12). The plan's size is corrected here rather
than cut. The reorder buffer gives each lane 10 of its 32 block slots.

3. Positions and numbers
========================

Each ring keeps a byte count from reset, ``pos`` (20 bits, modulo
2^20), of all bytes written into it. Word ``w`` of a ring is the 16 bytes
from ``pos`` ``16w``, and word numbers are 16 bits (``pos[19:4]``), also
modulo 2^16. Word ``w`` of ring ``r`` is stored in bank ``w[2:0]`` at row
``{r, w[9:3]}``, so each ring holds 1024 words (16 KB), consecutive words
in consecutive banks. Every image starts on a word boundary. Distances
between positions are taken modulo 2^16 words, which is safe because no
holder is ever more than 1024 words behind the write position.

A ring's release pointer ``rel_word`` is the oldest word that a reader
still needs. The ring writer may write word ``w`` only while
``w - rel_word < 1024``.

4. Unit contracts
=================

All signals below are synchronous to ``clk``. ``reset`` is active high
and comes from the last stage of the reset tree. Handshakes follow
valid and ready: a transfer happens on an edge where both are high, and
valid, once high, holds its data until the transfer.

4.1 Ingress to the bank array and the readers
---------------------------------------------

.. table:: Ring writer

   ==============================  =====  ===================================
   Signal                          Width  Meaning
   ==============================  =====  ===================================
   ``bank_wr_valid``               1      write request
   ``bank_wr_ring``                1      ring
   ``bank_wr_word``                16     word number
   ``bank_wr_data``                128    data, byte 0 in bits 7:0
   ``bank_wr_ready``               1      from the bank array: accepted
   ``ring_wr_word[r]``             16     words of ring r fully written
   ``ring_end_valid[r]``           1      the image's final DATA has come
   ``ring_end_pos[r]``             20     first byte position past its data
   ``ring_discard[r]``             1      from the skim: its image needs no
                                          more data (done or in error)
   ==============================  =====  ===================================

``ring_wr_word`` rises only after the word's write has been accepted, so
a reader that requests word ``w < ring_wr_word`` always reads written
data. ``ring_end_valid`` and ``ring_end_pos`` are valid from the cycle
after the final packet's last word is counted in ``ring_wr_word`` until
the image is released. While ``ring_discard[r]`` is high, DATA of ring r
is taken from the port and dropped, and ``ring_end_pos`` is set to the
position reached when the final packet arrives.

.. table:: Table and layout broadcast

   ==============================  =====  ===================================
   Signal                          Width  Meaning
   ==============================  =====  ===================================
   ``tbl_code_valid``              1      one-cycle strobe: load code regs
   ``tbl_code_sel``                3      ``{ring, class, identifier}``
   ``tbl_code``                    264    limits and offsets, section 4.2
   ``tbl_sym_valid``               1      one-cycle strobe: write symbols
   ``tbl_sym_addr``                8      ``{ring, class, identifier, word}``
   ``tbl_sym_data``                64     symbol ``8*word + b`` in byte b
   ``lay_valid``                   1      one-cycle strobe: image opens
   ``lay_ring``                    1      ring
   ``lay_blocks``                  4      blocks in an MCU, 1 to 10
   ``lay_comp``                    20     component of block b in 2b+1:2b
   ``lay_tables``                  8      component c: DC id in bit 2c+1,
                                          AC id in bit 2c
   ``lay_mcus``                    16     MCUs in the image, at least 1
   ``lay_restart``                 16     restart interval, 0 for none
   ``lay_interval``                8      checkpoint interval, 1 to 255
   ``lay_error``                   1      bad table or bad LAYOUT
   ``lay_start_pos``               20     position of the image's first byte
   ==============================  =====  ===================================

The broadcast has no ready. Every table macro port gives the symbol write
priority over its own read in that cycle, and a decode context whose
read is displaced repeats it. A bad LAYOUT is sent with ``lay_error`` high,
``lay_comp`` 0, and ``lay_blocks`` and ``lay_mcus`` as the interface
document gives them for the count of error blocks (1 block where the field
is 0 or over 10, 1 MCU where it is 0).
``tbl_code`` and symbol writes for a ring happen only while that ring
has no open image, so they never change a table in use.

4.2 Code registers and table words
----------------------------------

A table's code registers hold 16 limits and 16 offsets. ``limit[L]``
(L = 1 to 16) has L bits and lies at bits ``L(L-1)/2 + L - 1`` to
``L(L-1)/2`` of ``tbl_code``. It is the first code of length L plus the
number of codes of that length, so the bits ``w[15:16-L]`` of a
left-aligned 16-bit window hold a code of length L when L is the
smallest length with ``w[15:16-L] < limit[L]``. ``offset[L]`` (8 bits)
lies at bits ``136 + 8(L-1) + 7`` to ``136 + 8(L-1)``. It is the index of
the first symbol of length L minus the first code of length L, modulo
256, so the symbol's index is ``w[15:16-L] + offset[L]`` modulo 256. No
L matching is a bad code. The symbol with index ``i`` lies in word
``i/8`` of its table, byte ``i%8``. Each table macro (skim and every
lane) holds all eight tables at address ``{ring, class, identifier,
i[7:3]}``.

4.3 Bank reads
--------------

The bank array has ``2 + LANES`` read ports: 0 and 1 for the skim's
contexts (context r reads ring r), ``2 + n`` for lane n.

.. table:: Read port i

   ==============================  =====  ===================================
   Signal                          Width  Meaning
   ==============================  =====  ===================================
   ``rd_req_valid[i]``             1      request
   ``rd_req_ring[i]``              1      ring
   ``rd_req_word[i]``              16     word number
   ``rd_req_ready[i]``             1      accepted
   ``rd_rsp_valid[i]``             1      one-cycle strobe: data returned
   ``rd_rsp_data[i]``              128    the word
   ==============================  =====  ===================================

Responses return in request order, at least three cycles after the edge
that accepts the request. A reader has no ready for responses, so it
keeps room for every request it has outstanding. A reader requests only
words below ``ring_wr_word`` and not below ``rel_word`` of its ring.

4.4 Holders, release and close
------------------------------

Every reader reports the oldest word that it will still read. The bank
array takes, for each ring, the holder with the least distance above the
current ``rel_word`` as the new ``rel_word``. With no holder on a ring,
``rel_word`` follows ``ring_wr_word``.

.. table:: Holders

   ==============================  =====  ===================================
   Signal                          Width  Meaning
   ==============================  =====  ===================================
   ``skim_hold_valid[r]``          1      skim context r decodes ring r or
                                          has a checkpoint entry of it
                                          waiting for the index
   ``skim_hold_word[r]``           16     start word of its last checkpoint
                                          until the index takes the entry,
                                          then at most the word where its
                                          next checkpoint can start
   ``disp_hold_valid[r]``          1      an undispatched checkpoint of ring r
   ``disp_hold_word[r]``           16     its start word
   ``lane_hold_valid[n][s]``       1      lane n, s = 0 current, 1 waiting
   ``lane_hold_ring[n][s]``        1      its ring
   ``lane_hold_word[n][s]``        16     its oldest word still to be read
   ==============================  =====  ===================================

A subsegment's start word is held without a gap as it passes from the
skim (until the index takes its checkpoint entry) to the index
(undispatched), to a lane's waiting slot and to the lane's current work.
Each unit keeps its holder until the edge on which the next holder reports
the word. The bank array counts every valid holder, also while
``ring_discard`` is high, since a checkpoint entry can still wait for the
index then.

Once the index has taken its entry, the skim's holder follows the
earliest word where its next checkpoint can start, and stops there once
that checkpoint is due. It never moves back. Its word is taken from one
of the two positions below, so it frees the ring behind the skim however
long the subsegment is and however many fill bytes the skim reads.

.. table:: Skim holder word

   ===========================================  ==============================
   Skim context                                 Word followed
   ===========================================  ==============================
   a symbol in stage B                          the word of the symbol's
                                                first bit
   seeking a restart marker, or no clean bit    the word of the restart
   left at the pointer, or the next symbol      position
   known to end past the clean bits
   ===========================================  ==============================

The restart position is where parsing from a clear state (no 0xFF
pending) gives the clean bytes still to come. It is the read position, or
the last 0xFF read while a 0xFF is pending, so it moves through a run of
fill bytes as the bit source reads it. A clean byte's position is its own
byte, or the 0xFF before it for a stuffed 0xFF, so no fill byte counts as
part of a data byte.

A symbol issues from a window of 27 clean bits. While fewer are ready, a
probe looks the symbol up in the context's turn. A symbol whose code and
value bits fit in the clean bits then issues, and one that does not fit
ends past them, so no checkpoint can start before the restart position
until more clean bytes arrive. The lanes probe in the same way, so a lane
finishes a subsegment that ends in front of a long fill run while the
next subsegment waits. A reader in front of a fill run therefore never
holds more than the words of its own clean bytes, and the ring refills
behind it.

An image is closed when ``ring_end_valid`` and ``ring_discard`` are both
high on its ring (the skim is done with it), ``disp_done[r]`` says that
every subsegment of the image has been dispatched, and no lane reports
``lane_busy_ring`` on that ring. The bank array then pulses
``img_close[r]`` for one cycle. The ingress, the skim and the dispatch
free the ring on it, and ``rel_word`` jumps to ``ring_wr_word``.

4.5 Skim to dispatch
--------------------

A checkpoint is written when the skim reaches the first MCU of each
subsegment. It is taken in the context's turn once the entry register is
free, without waiting for the symbol's bits. Its position is that of the
clean byte at the pointer, or the restart position while no clean bit is
left there. The entry is the index macro's 64-bit word.

.. table:: Checkpoint entry

   ========  ======================================================
   Bits      Field
   ========  ======================================================
   13:0      byte position in the ring (``pos[13:0]``) of the byte
             holding the subsegment's first bit, or of a fill byte in
             front of it
   16:14     bit within that byte, 0 is the most significant
   17        stuffing state: the byte is a stuffed 0x00 to skip
   61:18     DC predictors of components 0 to 3, 11 bits each
   62        error tail: this and every later subsegment of the image
             is emitted as error blocks
   63        bit 14 of that byte position (``pos[14]``)
   ========  ======================================================

.. table:: Checkpoint port

   ==============================  =====  ===================================
   Signal                          Width  Meaning
   ==============================  =====  ===================================
   ``ckpt_valid``                  1      entry ready
   ``ckpt_ring``                   1      ring
   ``ckpt_entry``                  64     entry
   ``ckpt_ready``                  1      index has room
   ==============================  =====  ===================================

With ``ckpt_ready`` low the skim context stalls (review item R12). After
an error tail entry the skim writes no more entries for the image. The
dispatcher rebuilds the 20-bit position from the ring's
``ring_wr_word``. The entry's start word is held from the skim to a lane,
so the ring is never written more than 16 KB past it, and the 15 stored
bits give the position whatever the length of the subsegment. The
dispatcher also counts MCUs to give each lane its MCU count, its distance
to the next restart marker and the marker's number.

4.6 Dispatch to a lane and to the reorder
-----------------------------------------

.. table:: Subsegment descriptor (dispatch to lane n)

   ==============================  =====  ===================================
   Signal                          Width  Meaning
   ==============================  =====  ===================================
   ``sub_valid[n]``                1      descriptor ready
   ``sub_ready[n]``                1      the lane's waiting slot is free
   ``sub_ring``                    1      ring
   ``sub_pos``                     20     byte position of the first bit
   ``sub_bit``                     3      bit within the byte
   ``sub_stuff``                   1      stuffing state
   ``sub_dc``                      44     DC predictors of components 0 to 3
   ``sub_mcus``                    16     MCUs in the subsegment
   ``sub_restart_left``            16     MCUs before the next marker, 0 none
   ``sub_marker``                  3      number of the next marker
   ``sub_error``                   1      emit every block as an error block
   ``sub_last``                    1      the image's last subsegment
   ``sub_first_block``             1      reserved, 0
   ==============================  =====  ===================================

``sub_restart_left`` counts the MCUs that the lane decodes before it
must read marker ``sub_marker``. The lane counts the rest of the restart
interval from ``lay_restart`` of its ring. The descriptor fields other
than the valids are shared by all lanes.

.. table:: Dispatch order (dispatch to reorder)

   ==============================  =====  ===================================
   Signal                          Width  Meaning
   ==============================  =====  ===================================
   ``ord_valid``                   1      one-cycle strobe with a dispatch
   ``ord_ring``                    1      ring
   ``ord_lane``                    3      lane given the subsegment
   ==============================  =====  ===================================

4.7 Lane to reorder
-------------------

A block leaves a lane in two halves, beats 0 and 2 first, then beats 1
and 3.

.. table:: Block port of lane n

   ==============================  =====  ===================================
   Signal                          Width  Meaning
   ==============================  =====  ===================================
   ``blk_valid[n]``                1      half ready
   ``blk_ready[n]``                1      accepted
   ``blk_half``                    1      0: beats 0 and 2, 1: beats 1 and 3
   ``blk_data``                    512    beat k+2 in 511:256, beat k in
                                          255:0
   ``blk_user``                    4      as ``m_axis_tuser``
   ``blk_image_last``              1      the image's last block
   ``blk_sub_last``                1      the subsegment's last block
   ==============================  =====  ===================================

``lane_busy_ring[n][r]`` is high while lane n has a subsegment of ring r
current or waiting, or blocks of it not yet accepted by the reorder.

5. Memories and wrappers
========================

The macros are the ASAP7 platform's fakeram views, each behind a wrapper
of the same ports: ``clk``, ``test_enable``, ``ce``, ``we``, ``addr``,
``wdata`` and ``rdata``. A read returns its word after the next rising edge, for that
cycle only, and a write replaces the whole word. ``rdata`` is undefined
in a cycle after one with ``ce`` low, so every reader registers it at
once.

.. table:: Memories at LANES = 3

   ======================  ======================  =====  =======================
   Wrapper                 Macro                   Count  Use
   ======================  ======================  =====  =======================
   ``jhd_sram_256x128``    ``fakeram_256x128``     8      data banks
   ``jhd_sram_256x64``     ``fakeram_256x64``      2      checkpoint index
   ``jhd_sram_256x64``     ``fakeram_256x64``      1 + 3  table store
   ``jhd_sram_64x256``     ``fakeram7_64x256``     2      reorder buffer
   ======================  ======================  =====  =======================

The macros' Liberty views are typical only, so every timing figure that
involves a macro pin is an estimate.

``jhd_clock_gate`` holds the ICG cell (``ICGx1_ASAP7_75t_R``, test enable
on ``scan_en``), and ``jhd_reset_sync`` the reset synchronizer.

5.1 Memory clocks
-----------------

The macros' Liberty charges 1.345 pJ to the clock pin on every rising and
every falling edge, with no condition on ``ce_in``. A free-running macro
clock therefore costs 2.42 mW at 900 MHz, 38.7 mW for the sixteen, whether
the macro is accessed or not, and a chip enable alone saves none of it
(run record power-1). Each wrapper therefore clocks its macro through a
clock gate of its own, ``u_clock_gate``, whose enable is the wrapper's
``ce`` and whose test enable is ``scan_en``. The macro's clock runs only in
a cycle with a write or a read, and ``ce_in`` stays connected as before.

The gate's latch is transparent while ``clk`` is low and closes at the
rising edge, so ``ce`` must settle one latch setup time ahead of the edge
at the gate's clock pin. The gate stands at the macro's clock pin, where
the buffer that clocked the macro stood before, and is clocked from the
input net of the nearest register leaf buffer that no clock gate precedes
(section 9). Its edge comes about one leaf buffer delay, 20 to 30 ps at
SS, ahead of the registers' edge, and ``ce`` has that much less time than
a register's D input. The enable is a new endpoint of stage A's cycle but
is not on its address path, so it does not lengthen the recurrence. Each enable comes from registers through little logic,
and none lies on a recurrence, as the table below shows. The address,
write data and read data paths are those of release 1.1, and every read is
clocked at the same edge as before, so no read moves to another edge and
neither two-cycle recurrence (section 7) gets longer. The wrapper's gate is an ICGx1 like every gate of the RTL, and the
clock tree hook sizes it up to an ICGx5 when it hangs the gate on the
tree, so that it drives the 25 fF pin directly. At SS with 28 fF it takes
about 60 ps and gives a 54 ps slew, against 50 ps and 46 ps for the BUFx6f
that clocked the macro before. The later edge costs the macro's read data
about 10 ps of setup and its inputs as much hold, and gives the inputs that
much setup. Section 9 gives the arrivals as built.

.. table:: Memory enables

   ============================  ===========================================  ====================
   Memory                        Enable (``ce``)                              Source
   ============================  ===========================================  ====================
   data banks                    ``access_ce`` of the bank                    register
   skim and lane tables          stage A request or probe of the current      state, window, probe
                                 context, or a table write                    and checkpoint registers
   checkpoint index              index write, or a read issued for a ring     pointer registers
   reorder buffer                a read for the egress, or a staged write     store registers
   ============================  ===========================================  ====================

The following cases hold by construction, and the bench and its white-box
checks exercise each.

- A read in the first cycle after an idle stretch: the latch is
  transparent through the low phase before that edge, so the edge passes.
- Reset: the enables are registers or come from registers that reset
  clears, so from the second edge of reset on no macro is clocked. At the
  first edge an access that was already set up completes, as it did
  without the gate. The macros hold no state that reset must clear.
- Scan shift: ``scan_en`` opens every gate, and the macros are clocked
  with whatever enables the shifting registers give. Their contents are
  not kept across shift, as before.
- The checkpoint index: either image's write asserts the enable of that
  image's macro, so a write is never lost while the other image reads.
- The stall run: while the egress is held, the reorder macros are clocked
  only for the staged writes that still fit, and then stop until the
  egress takes a beat again.

After a cycle without a clock the macro keeps its last word on ``rdata``.
The readers do not rely on it, since the rule above still leaves ``rdata``
undefined after a cycle with ``ce`` low. The white-box checks
(``tb/internal_checks.sv``) require at every rising edge that a macro's
clock rises exactly when its enable or ``scan_en`` was asserted, and never
off the rising edge of ``clk``.

6. Clocks, reset and modes
==========================

There is one clock domain. ``rst_n`` passes two synchronizer flip-flops
and then a tree of two register stages: ``reset_first`` and, one copy
per unit, ``reset``. Only control state is reset. The flip-flops behind
``s_axis_tready``, ``s_axis_room`` and ``m_axis_tvalid`` are held in
reset while ``reset_first`` or ``reset`` is high, so they fall with the
first stage and rise only after the last. The latencies at the ports are
given in the interface document, section 7.

.. table:: Modes

   ==========  ============  ==============  ===================================
   Mode        Period        Case analysis   Purpose
   ==========  ============  ==============  ===================================
   ``func``    1.111 ns      scan_en = 0     function and at-speed capture
   ``shift``   10.0 ns       scan_en = 1     scan shift at 100 MHz
   ==========  ============  ==============  ===================================

7. Timing budget
================

The two recurrences bound the clock. Of the 1,111 ps period, 33 ps go to
setup uncertainty and about 50 ps to the 5% late derate, which leaves
about 1,028 ps for logic, wire and the clock-to-output of the launching
register.

.. table:: Recurrence budget at SS before derate

   ========  ===========================================  ===========================
   Stage     From, to                                     Logic
   ========  ===========================================  ===========================
   A         pointer register to table macro address      window select, 16 limit
                                                          compares, length encode,
                                                          offset add, address mux
   B         table macro output to pointer register       byte select, run and size
                                                          decode, pointer add, next
                                                          table select
   crossbar  bank read register to reader register        8:1 select across the
                                                          bank row
   ========  ===========================================  ===========================

The slice is signed off as one flat level with no hardened partition, so
the timing of the level is the flat timing of the whole block.

The macros' 218 ps clock-to-output and 50 ps setup are typical figures,
since the memories have a typical view only, so every figure on a memory
path is an estimate. Their delays take twice the cells' late derate, 10%,
and their setup, a check, takes none. A stage's time is derived with the
launch and capture clocks and the capture setup in section 11.1. After placement with ideal clocks the worst
stage A path (skim, clean byte buffer to the table macro's address) needed
the setup repair stage, after which every class has at least 50 ps of
slack (run record place-lanes3).

8. Floorplan
============

The outline was derived from the synthesized area at 50% starting
utilization and an aspect ratio of 2.5. At ``LANES`` = 3 the standard
cells took 14,501 um2 and the sixteen macros 18,561 um2, so the core is
66,124 um2. The outline is now fixed: every configuration takes the core
below as given (``JHD_CORE_SIZE`` in the flow settings), so a change of
the netlist's area moves neither the die nor the pins. The floorplan
still reports the core area that its own sizing would give.

.. table:: Outline

   ================  ==============================
   Item              Size
   ================  ==============================
   core              406.944 x 162.540 um
   die               409.104 x 164.700 um
   die area          67,379 um2
   pin pitch         0.912 um on M5, south edge
   south band        12 um, port flip-flops only
   ================  ==============================

The macros are placed by ``flow/macro_place.tcl``, which finds them by
name. The regions are listed below. Every macro keeps its pin edge
vertical (R0, MY, MX or R180), turned so that its address pins face the
logic that drives them.

.. table:: Macro regions

   ==========================  ===============================  =========================================
   Region                      Macros                           Reason
   ==========================  ===============================  =========================================
   west edge                   skim table, both index macros,   skim and dispatch lie between them and
                               pins east                        the banks
   north edge, centre          eight banks in four back-to-     crossbar, read and reader registers in
                               back pairs, 20 um channels       a region under the row
   north-east                  lane tables, facing pairs        lanes between crossbar and reorder
   south-east                  both reorder macros facing       short write and read paths, near the
                               across a channel                 egress pins
   ==========================  ===============================  =========================================

The bank channels are 20 um rather than the plan's 16 um, because the
global router's estimate at 16 um left 4,305 tracks over 115% on the first
floorplan. The plan put the bank registers in the channels. Over the banks
only M5 to M7 are free, and M6 is the one horizontal layer there, so
registers and crossbar gates in the channels sent the crossbar's wires
east-west over the banks. The banks' read registers, the crossbar's gates
(the fan-in of the reader registers, 2,712 gates) and the reader registers
are therefore held in one placement region under the row, and the banks'
outputs reach it on vertical layers. This took the global router's
overflow from 2,760 to 966 tracks (runs fence-test-1 and fence-test-2). The grid has M1 and M2 rails, M5 and M6 straps and M7 straps,
with the supply pins on M7. The macros' M4 supply stripes are joined by the
M5 straps over them. Signals route on M2 to M7.

8.1 Output port nets
--------------------

The top level times the slice from its timing views, which give each
output's clock-to-output as a table over the top's load. The table follows
the port driver's own delay curve. Where the driver stands far from its
pin, the top's load also meets the port net's wire resistance ``R`` at the
far end, which adds about ``R x C`` to the arrival at the pin, and the view
does not hold that term. With the constraints' 4 fF port load, a 145 um
egress port net on M6 and M7 (about 1.8 kOhm) adds about 7 ps; the views'
read-back found the egress clock-to-output arcs up to 6.2 ps shorter than
the layout's (run records views-2 and port-nets-1).

The read-back allows 5 ps. Half of it, 2.5 ps, is given to the port net,
so that ``R`` stays under 2.5 ps / 4 fF = 0.625 kOhm. The via stack from
M1 to the M5 pin takes 0.063 kOhm (the platform's RC: V1 to V3 at 0.0172,
V4 at 0.0118 kOhm), and M2, the most resistive routing layer at 0.0462
kOhm/um, leaves (0.625 - 0.063) / 0.0462 = 12.2 um. Hence the bound on
every output port net:

* its routed wire is at most 12 um;
* every cell on it stands within 8 um of the pin (Manhattan, from the
  cell's centre to the pin's centre), so that a route with detours still
  keeps to the wire bound.

The flow meets it with a buffer at each output pin: after global routing,
each output port net that reaches farther than 4 um from its pin gets a
``BUFx6f`` in the first row above the pin, kept by dont_touch and held in
the south band, and the long wire from the register moves behind it, into
the block, where the views hold it. ``scripts/port_nets.py`` checks the
bound on the routed layout of each stepping in ``make signoff``.

The inputs need no such bound. A view gives an input's setup and hold from
the pin, and the top's driver meets the port net's capacitance as the
view's pin capacitance, whole, where the wire's resistance in fact shields
part of it, so the view errs on the safe side. The inputs' setup and hold
figures agree with the layout within 0.01 ps (run record views-2), and the
input port nets were left as they are.

8.2 Crossbar region
-------------------

The crossbar's cells are held in a placement region under the bank row.
It spans the row, eight banks and four 20 um channels (213.76 um), and
reaches down from the banks' halo. The placer keeps every other cell out of
a region, whatever the type set in the database, so a row of the region
that the crossbar leaves empty is lost to the rest of the core. The region
is therefore sized from the group's cell area at the density at which the
rest of the core is placed.

The group is found by name at the floorplan: the banks' read registers and
their clock gates (1,032 cells), the reader registers (650 cells) and the
gates between them (2,706 cells). Its area is counted as in the table
below, which ``flow/macro_place.tcl`` computes at every floorplan.

.. table:: Crossbar region at ``LANES`` = 3

   ==============================================  =====================================
   Item                                            Value
   ==============================================  =====================================
   registers, at the area of their scan flops      612 um2
   gates at the floorplan                          373 um2
   gates, counted twice                            746 um2
   group                                           1,358 um2
   placement density (``PLACE_DENSITY``)           0.55
   region                                          2,470 um2
   height under the row, to a row boundary         11.66 um, 2,492 um2
   region in the die                               (112.10, 66.69) to (325.86, 78.35) um
   ==============================================  =====================================

Registers are counted at the area of their scan flops, which replace them
after the floorplan. Gates are counted twice because the repairs up to
global routing put their buffers into the group of the cells that they
drive. In release 1.1 the group's gates grew from 373 to 741 um2 by
global routing, and its registers, sized up by the repairs, took 632 um2,
1,373 um2 in all, which the count above meets within 2%.

The density is the placer's target, 0.55. It holds only while the rest of
the core stays below it, because the placer raises its target to the real
utilization where that is higher. In release 1.1 the region was 13,952
um2, and at global placement it held 983 um2 of cells (7.1%) while the
rest of the core held 15,476 um2 in 27,029 um2 (57.3%). The placer then
raised its target there to 0.58, and later to 0.64. With the region sized
as above, the rest of the core has 38,358 um2 free, and its utilization at
global placement is 40.3%, so both are placed at 0.55. At global routing
the region holds 1,284 um2 (51.5%) and the rest of the core 48.7%, against
9.8% and 70.2% in release 1.1 (run xbar-region-1).

The region stays closed to other cells. At this size it has no room to
spare, and lane or skim logic placed among the crossbar's gates would
bring its own east-west wires under the channels' mouths, where run
fence-test-1 found the overflow. The type in the database stays INCLUSIVE.
The placer holds other cells out of it all the same, and an EXCLUSIVE
region of the same box gave the same free area for the rest of the core
and no other cell in the region after legalization, with a wire length
within 0.6% at global placement (run xbar-region-1).

9. Clock tree
=============

The macros' clock gates (section 5.1) are taken off the clock before the
tree is built and hung on the register tree after it, so that the macros
are clocked with the flops that feed them. Each gate is clocked from the
input net of its macro's nearest register leaf buffer, found by walking
down from the clock port through buffers and inverters only, so that no
leaf behind a register clock gate is ever chosen. The gate stands at the
macro's clock pin and is sized from ICGx1 to ICGx5, so that it drives the
25 fF pin directly. A copy of a leaf's cell, a BUFx3 in one case, once
drove such a pin at 107.8 ps at SS (run full-pass-4), and an ICGx1 is
weaker still. The tree builder is bounded to 40 ps of skew and an 80 ps
sink slew at the slow corner, which keeps the clock-pin slew under 60 ps at
the typical corner. Once the tree is built the scan chains are stitched
again (section 9.1), the constraints are read again so that the port
budgets follow the mean arrival, and hold is repaired with 10 ps of margin
over the 5 ps uncertainty (section 9.2).

The tree is built under the second stepping's 100 ps transition limit,
since the late change freezes it and the sign-off's timer holds the pins of
a propagated clock to the data-path limit. No two cells of the tree stand
more than 90 um apart. Without that bound one buffer drove a 219 um trunk
net, which reached 104.5 ps at SS (run record clock-trunk). The aim is 90
ps at SS on every clock net, the memories' clock gates included.

After global routing, and after the repairs of that stage, each output
gets its buffer at the pin (section 8.1), and the slew repair then runs
once more, over the wires that lead to those buffers too. Setup is
repaired to a 15 ps margin, which also stops hold repair from padding a
path beyond that setup slack.

In run full-pass-12 the clock tree report gave the nominal insertion delays
below. The port registers lie within 13.5 ps of the mean arrival of all
registers at SS, the memory clock pins within 37.8 ps, the worst
clock-pin slew at TT is 28.4 ps, and no clock net reaches 90 ps at SS
(worst 89.3 ps).

.. table:: Clock insertion delay at SS (run full-pass-12)

   ==============  ======  ==============================
   Sinks           Count   Least / mean / most (ps)
   ==============  ======  ==============================
   registers       29,138  404.5 / 424.7 / 458.6
   port registers  412     411.2 / 420.7 / 431.7
   memories        16      425.7 / 440.8 / 462.5
   ==============  ======  ==============================

In release 1.1 the registers spread from 378.8 to 488.3 ps at SS. The
latest were the bank read registers and the reader registers of the
crossbar region. Each of their 13 clock gates clocks 128 flops, which
spread over 50 to 125 um of the 65 um tall region with the gate at one
end, so three levels of buffers followed the gate, and the tree builder's
skew bound does not reach across a gate. All 804 registers over 440 ps were
in these groups, and their late capture clock cost about a quarter of the
hold buffers that could be traced to an endpoint (run scan-leaf-1). With
the region sized from its cells (section 8.2) these groups are compact,
and the latest register arrived at 425.4 ps in run full-pass-8, so the
tree's settings were left as they were. In run full-pass-12 the latest
register, one behind a clock gate, arrives at 458.6 ps, 33.9 ps after the
mean.

9.1 Scan chains
---------------

Every flip-flop is a scan flop (SDFH, QN only) on one of eight chains from
``scan_in[c]`` to ``scan_out[c]``. The chains are stitched twice. At
placement they follow location, so that the placed database has whole
chains for the layout check and the early sign-off. Once the clock tree is
built, and before its repair, the clock tree hook stitches them again leaf
by leaf, so that a hop changes clock leaf only between leaves and the hold
repair need not pay for skew between branches.

The flops are grouped by the clock net at their pin, which puts the flops
behind a clock gate under the gate's own leaves. Whole leaves are shared
out into eight sectors of equal count around the scan pins, and a leaf on
a sector boundary is split between two chains. Each chain goes out through
the inner half of its sector and back through the outer half, in bands of
10 um of distance, and the flops of each leaf are swept towards the next
leaf, so both ends of a chain lie near its pins. The chains differ in
length by at most one flop, the reset synchronizer's first stage never
ends a chain, and each scan output keeps its pin buffer. Where repair has
left a scan output on a buffer that also drives other loads, the output
moves to the new last flop's net instead, and the buffer keeps its loads
(run record full-pass-9).

The hops of both stitches on the same tree are compared below.

.. table:: Scan hops on the tree of release 1.1 (run scan-leaf-1)

   =======================  ============  ============
   Figure                   By location   By leaf
   =======================  ============  ============
   hops                     28,905        28,907
   hops that change leaf    22,824        1,495
   of them, parent too      19,824        1,268
   scan wire, Manhattan     111,509 um    108,343 um
   flops in a chain         3,614, 3,615  3,614, 3,615
   =======================  ============  ============

9.2 Hold repair margins
-----------------------

The flow repairs hold on estimated wires, after the tree on placement
estimates and after global routing on the global route estimates, and the
sign-off times the extracted layout. Its margin must cover the fall of
slack from the last estimate to extraction at FF on the endpoints that the
repair leaves near its margin. Run hold-margin measured that fall on the
4,890 endpoints under 20 ps in the global route estimate: 0.0 ps on
average and 9.5 ps at worst, nearly all of it a change of skew between
branches of the tree. The first stepping therefore repairs to 10 ps over
the 5 ps uncertainty. That run had chains by location. Chains by leaf take
most scan hops off branch skew, so the fall is expected to be smaller on
them, but that was not measured.

The second stepping's 5 ps of added uncertainty is not paid in advance by
the first stepping. The late change repairs it on its own extraction of
the routed wires. Its view and the sign-off's still differ: in run
hold-margin it repaired to 5 ps and the sign-off found +2.4 ps, 2.6 ps
lower. It therefore repairs to 8 ps over the 10 ps uncertainty, so that
the sign-off keeps at least 5 ps.

The result is given below.

.. table:: Hold repair and its result (release 1.1 against run full-pass-12)

   =================================  ============  ============
   Figure                             Release 1.1   full-pass-12
   =================================  ============  ============
   repair margin, first stepping      15 ps         10 ps
   repair margin, late change         5 ps          8 ps
   scan hops that change clock leaf   22,824        1,665
   hold buffers, first stepping       16,877        2,881
   share of cell area, first          6.75%         1.25%
   hold buffers, second stepping      16,877        2,898
   share of cell area, second         6.75%         1.25%
   hold slack at FF, first            +9.3 ps       +11.0 ps
   hold slack at FF, second           +3.1 ps       +7.3 ps
   cells added by the late change     86            39
   =================================  ============  ============

10. Late change
===============

The second stepping raises the hold uncertainty from 5 to 10 ps and lowers
the signal-net transition limit from 140 to 100 ps. The first stepping
keeps the base figures, and its RTL, constraints and layout scripts stay as
they are, so ``make signoff`` rebuilds its database unchanged. The change
is an ECO on that signed-off routed database, ``eco/late_change.tcl``,
whose result must be equivalent to the unchanged RTL.

The second stepping's constraints are ``constraints/jhd_slice.sdc``
followed by ``constraints/jhd_slice_eco.sdc`` in every mode. The latter
sets the 10 ps hold uncertainty and the 100 ps limit on data paths and
outputs, which the timer also applies to the pins of the propagated clock.

The change keeps every cell of the start where it is and as it is:
memories, registers, the clock tree and all logic. It only adds buffers,
at most 3% of the start's instances, which take free sites. The steps
are as follows.

1. The start's cells are locked and set dont_touch, and the fill cells are
   taken out. The placement fences of the port flops and the crossbar are
   lifted, since they hold only locked cells now.
2. Each output port net over 80 ps at SS gets a buffer half-way from its
   driver to its pin, and the repair that follows does not change port
   nets. In release 1.0 the drivers stood up to 145 um from their pins
   (run full-pass-5) and six nets were buffered; since every output is
   driven from its pin (section 8.1), no port net reaches 80 ps and the
   step buffers none (run full-pass-6).
3. The router's own repair works on extracted parasitics in rounds: slew
   10% inside the limit, hold 8 ps over the uncertainty (section 9.2), and
   12 ps of setup slack kept in the flow's constraints. Each round is
   routed and extracted again and taken back if it loses.
4. The start's fill cells come back wherever no new buffer stands, and the
   gaps get new fill. No start cell may have moved, changed size or gone.

The first stepping pays no hold margin in advance for the second, so the
late change takes on every endpoint that it reads under 13 ps over the
first stepping's 5 ps uncertainty. In run full-pass-12 it added 39 cells,
0.03% of the start's instances, well within the 3% that the goal allows.

The routed netlist is proved equivalent to the RTL, and the second
stepping has its own sign-off configuration, ``signoff/jhd_slice_eco.toml``,
with the same limits, a frozen table that compares the layout with the
start (ports, pins and their order, outline, logic, clock tree and the
placement of every start cell), and a goal of at most 3,440 cells added or
resized. The goal is 3% of the 114,684 standard cells of release 1.4's
first stepping (run full-pass-12), counted as the sign-off counts them
(taps, fill and memories aside). Before that it stood at 3,398, from the
113,274 cells of run full-pass-9, and before that at 3,816, from release
1.0's 127,211.

.. table:: Second stepping against the first (run full-pass-12)

   =============================  =============  =============  ============
   Figure                         First          Second         Limit
   =============================  =============  =============  ============
   Hold uncertainty               5 ps           10 ps          --
   Setup slack, SS                +33.0 ps       +33.0 ps       0
   Hold slack, FF                 +11.0 ps       +7.3 ps        0
   Worst pin transition, SS       103.7 ps       95.5 ps        140 / 100 ps
   Worst clock-net pin, SS        89.3 ps        89.3 ps        100 ps
   Cells added                    --             39             3,440
   Cells moved or resized         --             0              --
   Hold buffers, share of area    1.25%          1.25%          10%
   Power at TT, workload          57.69 mW       57.69 mW       --
   =============================  =============  =============  ============

The first stepping's clock tree is built under the 100 ps limit (section
9), so the late change leaves it as it is and the sign-off holds every net
of both steppings, clock nets included, to its stepping's limit.


11. The 1 GHz grade
===================

The grade is the same slice built for a 1 GHz spine: the same RTL,
function, pins, outline, floorplan, power grid, pin order and scan
scripts, laid out on its own (flow variant ``1g`` in ``build/flow-1g``)
and signed off as level ``jhd_slice_1g`` (``signoff/jhd_slice_1g.toml``).
It is a new tape-out, so it takes the test die's figures from its first
layout and has no late change. Its constraints are
``constraints/jhd_slice.sdc`` with ``JHD_GRADE`` = ``1g``, which sets the
period, the hold uncertainty and the transition limit below and nothing
else; the grade has no exception that the 900 MHz constraints lack.

.. table:: Grade against the 900 MHz steppings

   ==============================  =============  =============  =============
   Figure                          First          Second         1 GHz grade
   ==============================  =============  =============  =============
   period in ``func``              1.111 ns       1.111 ns       1.000 ns
   period in ``shift``             10.0 ns        10.0 ns        10.0 ns
   setup / hold uncertainty        33 / 5 ps      33 / 10 ps     33 / 10 ps
   transition limit                140 ps         100 ps         100 ps
   scan data budget, ``func``      222 ps         222 ps         222 ps
   memory power for IR drop        2.0 / 1.2      2.0 / 1.2      2.23 / 1.34
   (256x128 / others, mW)
   ==============================  =============  =============  =============

The port budgets are those of the 900 MHz slice in ns (500, 555, 445 and
500 ps outside the slice), since the spine's wires and registers keep
their delays, so the slice's own share of each port path is 111 ps
shorter. For the same reason the scan data keep the 900 MHz slice's
222 ps outside in function mode, a fifth of its period, and 2 ns in shift. The grade takes the slice's fixed core (406.944 x 162.540 um,
section 8), as the 900 MHz steppings do, and its own
check (``make outline-check``) holds its die, its pins and their order equal
to the 900 MHz layout's, since the die area goal of the limits holds only a
maximum.

11.1 Recurrence budget at 1.000 ns
----------------------------------

A stage's time for logic and wire at SS is the period, less the setup
uncertainty, the launching cell's clock-to-output and the capturing cell's
setup, plus the capture clock's arrival less the launch clock's and the
clock reconvergence pessimism that the timer gives back. The memories'
clock-to-output is their typical 218 ps with the 10% late derate of the
constraints, 239.8 ps; their 50 ps setup is a check and takes no derate.
The table takes each stage's worst path from release 1.2's routed layout
at SS with the sign-off's parasitics (``scripts/recurrence_report.tcl``,
run record grade-1) and gives the slack that the same cells would
leave at 1.000 ns, 111 ps less.

.. table:: Recurrence stages at SS on release 1.2's cells (ps)

   =========================  ======  ======  =====  ========  ==========  ======  ========  ========
   Stage                      Launch  Clock   Setup  Capture   Logic and   CRPR    Slack at  Slack at
                              clock   to Q           clock     wire                1.111 ns  1.000 ns
   =========================  ======  ======  =====  ========  ==========  ======  ========  ========
   skim A, byte buffer to     409.0   96.7    50.0   372.8     820.5       +13.8   +88.5     -22.5
   table address
   skim B, table data to      431.7   239.8   35.6   351.8     595.7       +13.8   +140.9    +29.9
   its worst register
   lanes A, bit pointer to    408.6   55.9    50.0   367.2     864.7       +15.7   +81.7     -29.3
   table address
   lanes B, table data to     422.5   239.8   28.5   370.7     682.4       +22.2   +97.7     -13.3
   the position register
   =========================  ======  ======  =====  ========  ==========  ======  ========  ========

On these cells the lanes' pair is 42.6 ps short over its two cycles with
both stages short, so lending time between the stages cannot close it.
The skim's pair keeps 7.4 ps. Its stage A misses by 22.5 ps, and the
worst path out of the skim table, into the subsegment count ``sub_left``,
keeps 29.9 ps. Release 1.2's cells were chosen for 1.111 ns: its repair stops at
a 15 ps margin, so these slacks show where the repair stopped, not what
the cells can reach. The grade is therefore closed in this order, each
step judged at placement and global route against this budget before it is
routed:

1. Cell choice. The grade is synthesized and repaired at 1.000 ns, with
   SLVT cells allowed where the repair needs them, within 35% of the cells.
2. For the skim, the table's clock arrival (section 11.2).
3. For the lanes, RTL that shortens the pair itself, such as work
   overlapped with the memory read. Moving logic from one stage to the
   other keeps the pair's sum and is not done, and no recurrence gets a
   third cycle. Such a change needs a path from a placed report at 1.000
   ns as its reason, keeps the locked bench passing at 950 symbols or more
   per 1000 cycles, and applies to all three configurations. It makes a new
   release of the 900 MHz slice too: the first stepping is built again from
   it, and the late change runs again by its unchanged method on that new
   database and is proved equivalent to the new RTL.

If 1.000 ns is missed after three different, well-founded attempts, the
grade's failing items are listed as pending with the best period reached
and what limits it.

The first step closed the grade. On its own routed layout the four stages
keep the slacks below at 1.000 ns (run record grade-1). The lanes' logic
and wire shrank by 75 and 113 ps against release 1.2's cells, with 13.7%
of the cells SLVT, so the skim table's clock arrival was left as it is and
no RTL was changed.

.. table:: Recurrence stages at SS on the grade's own cells at 1.000 ns (ps)

   =========================  ======  ======  =====  ========  ==========  ======  ========
   Stage                      Launch  Clock   Setup  Capture   Logic and   CRPR    Slack
                              clock   to Q           clock     wire
   =========================  ======  ======  =====  ========  ==========  ======  ========
   skim A                     414.5   67.3    50.0   383.9     774.0       +22.2   +67.4
   skim B                     446.1   239.8   19.1   353.9     561.6       +35.9   +90.2
   lanes A                    410.1   72.3    50.0   393.4     789.8       +17.1   +55.3
   lanes B                    441.3   239.8   31.9   351.7     569.6       +17.1   +53.3
   =========================  ======  ======  =====  ========  ==========  ======  ========

11.2 The skim table's clock arrival
-----------------------------------

Each memory is clocked by its own gate at its clock pin (section 5.1).
Delaying the skim table's gate input by ``d`` gives stage A ``d`` more and
every path out of the table ``d`` less. With the 5% derate the paths out
of the table lose 1.05 ``d`` and stage A gains 0.95 ``d``, and ``d`` comes
in steps of one buffer, 20 to 30 ps at SS. At SS 1.05 ``d`` may be at most
the worst slack out of the table less the repair's 15 ps margin, 14.9 ps
on release 1.2's cells, which is less than one buffer, so on those cells it
cannot close stage A; on the
grade's own cells it is set only if stage A misses and the table's outputs
leave room. The delay comes from buffers put between the leaf net and the
gate once the tree is built and before the repair, so that hold repair
sees them. It also costs each input of the table the same ``d`` of hold,
less at FF, where the memories already need 50 ps, and it moves the gate's
enable check by ``d``.

11.3 Port budgets at 1.000 ns
-----------------------------

The slice's share of a port path is the period less the outside budget and
the 33 ps of setup uncertainty, counted from the mean register arrival.
Release 1.2's clock-to-output figures at SS (integration notes, section
3.1), less its mean register arrival of 395.5 ps, give the room below.

.. table:: Port budgets of the grade in function mode (ps)

   ========================================  =========  ========  =====  =============  =====
   Ports                                     Direction  Outside   Share  Release 1.2    Room
                                                                         at SS
   ========================================  =========  ========  =====  =============  =====
   ``s_axis_*`` data, ``m_axis_tready``,     input      500       467    see below      --
   ``rst_n``
   ``s_axis_tready``, ``s_axis_room``        output     555       412    234.1          177.9
   ``m_axis_*``                              output     445       522    386.0          136.0
   ``scan_in``                               input      222       745    --             --
   ``scan_out``                              output     222       745    186.0          559.0
   ========================================  =========  ========  =====  =============  =====

Every stream input reaches a port register through buffers only, except
``m_axis_tready``, which reaches the egress registers' load enables through
a few gates. In release 1.2 that path kept only +5.8 ps at 1.111 ns,
because the hold repair after global routing had padded it with hold
buffers on an estimate that put the egress registers' clock 83 ps after the
reference register at FF. That estimate is mended at its cause (section
11.4). On the rebuilt 900 MHz layout the path keeps +104.0 ps at 1.111 ns,
so it uses 474.0 ps of its 578 ps share, 7.0 ps more than the grade's 467
ps; on the grade's own cells it keeps +69.4 ps at 1.000 ns (run record
grade-1). Every minimum delay stays 0 ps from the mean arrival.

11.4 Hold repair margins at 10 ps
---------------------------------

The grade repairs hold in the layout flow to ``HOLD_SLACK_MARGIN`` over its
own 10 ps uncertainty, with no late change behind it. Before this release
the global route estimate read no extraction rules and priced the clock
trunks by the layer table over the clock layers M4 to M7, so register
clock pins came 38.2 ps later than extraction at FF on average, with
16.1 ps of deviation and up to 65.8 ps (run record grt-estimate-1). The
flow now gives the estimate the platform's extraction rules, which the
sign-off also extracts with, and then comes within -5.6 ps on average with
3.0 ps of deviation. The margin must cover the fall of hold slack from that
estimate to extraction at FF on the endpoints that the repair leaves near
its margin: scan hops (mostly within one clock leaf, section 9.1), memory
inputs, which need 50 ps of hold at every corner, and the port registers,
whose minimum delays of 0 ps count from the mean arrival. On the rebuilt
900 MHz layout the 798 endpoints under 20 ps in that estimate fell by
+0.3 ps on average and 4.2 ps at worst to extraction at FF (run record
grt-estimate-1), so the 10 ps margin covers the fall twice over and is kept
for every configuration.

11.5 Clock tree under 100 ps
----------------------------

The 900 MHz tree is already built under the second stepping's 100 ps limit
(section 9): an 80 ps sink slew at SS, no two tree cells more than 90 um
apart, and every memory gate an ICGx5 at its pin (68.4 ps at SS on the skim
table's gate in release 1.2). The grade builds its tree with the same
settings. Its signal nets are repaired 10% inside the 100 ps limit, to
90 ps, as the late change does for the second stepping.

11.6 Shift mode
---------------

Shift mode keeps its 10 ns period, with the grade's 10 ps of hold
uncertainty. The layout flow times the functional clock with ``scan_en``
free, so that shift paths, the scan hops among them, get hold repair at the
grade's margin too.
