.. =============================================================================
.. interface.rst    Ports, packets and behaviour at the ports
.. =============================================================================

==============================
Sestriere-JHD slice: interface
==============================

1. Overview
===========

The slice ``jhd_slice`` takes packets of tables, image layouts and
entropy-coded data on a 128-bit AXI4-Stream ingress and returns 8x8 blocks
of 16-bit quantized coefficients on a 256-bit AXI4-Stream egress. Two
images are open at once, one on each ring (0 and 1). All ports are
synchronous to ``clk``. Every stream and reset input except
``m_axis_tready`` is captured by a flip-flop, and every output except
``scan_out`` comes straight from one.

2. Ports
========

The ports are listed below in pin order from the west end of the south
edge.

.. table:: Ports of ``jhd_slice``

   =================  =====  ====  ==============================================
   Port               Width  Dir   Function
   =================  =====  ====  ==============================================
   ``clk``            1      in    core clock, 900 MHz
   ``rst_n``          1      in    reset, active low, synchronized inside
   ``scan_en``        1      in    scan shift enable, 0 in function
   ``scan_in``        8      in    scan chain inputs
   ``scan_out``       8      out   scan chain outputs
   ``s_axis_tdata``   128    in    ingress data, byte lanes ascending
   ``s_axis_tkeep``   16     in    ingress byte valid, one bit a byte lane
   ``s_axis_tlast``   1      in    last beat of a packet
   ``s_axis_tvalid``  1      in    ingress beat valid
   ``s_axis_tready``  1      out   ingress beat accepted when high with tvalid
   ``s_axis_room``    2      out   bit r: ring r can take a full DATA packet
   ``m_axis_tdata``   256    out   egress coefficients, byte lanes ascending
   ``m_axis_tuser``   4      out   ring, component and error flag of the block
   ``m_axis_tlast``   1      out   last beat of an image
   ``m_axis_tvalid``  1      out   egress beat valid
   ``m_axis_tready``  1      in    egress beat accepted when high with tvalid
   =================  =====  ====  ==============================================

A beat moves on a rising edge of ``clk`` where both ``tvalid`` and
``tready`` of its stream are high. Both streams follow AXI4-Stream: once
``tvalid`` is high it stays high, with the beat unchanged, until the beat
moves.

3. Ingress packets
==================

3.1 Header
----------

Every packet starts with one header beat and ends with the beat that has
``s_axis_tlast`` high. The payload bytes follow the header in ascending
byte lanes, so payload byte ``i`` lies in beat ``1 + i/16``, bits
``8*(i%16)+7`` to ``8*(i%16)``. The header fields are listed below. All
other header bits are reserved and ignored.

.. table:: Header beat

   ===========  =======  ======================================================
   Field        Bits     Meaning
   ===========  =======  ======================================================
   kind         1:0      0 DATA, 1 TABLE, 2 LAYOUT, 3 CONFIG
   ring         4        ring of the packet
   final        5        DATA only: the last DATA packet of the image
   count        26:16    payload bytes, 0 to 1024
   ===========  =======  ======================================================

A payload beat must carry ``tkeep`` high on exactly the bytes that the
count places in it, so every payload beat has all 16 bits high except the
last, whose ``tkeep`` is ``(1 << (count % 16)) - 1`` when the count is not
a multiple of 16. ``tkeep`` of the header beat is ignored. A packet ends at
``tlast`` whatever its count says, and a packet whose count, ``tkeep`` or
beat number disagree is malformed (section 3.6).

3.2 Order of packets on a ring
------------------------------

An image on ring ``r`` is sent as an optional CONFIG, its TABLE packets,
one LAYOUT, and its DATA packets, the last of which has ``final`` set. The
two rings' packets interleave freely at packet boundaries. TABLE, LAYOUT
and CONFIG packets for ring ``r`` are taken only while ring ``r`` has no
open image. An image is open from its LAYOUT until it is released
(section 6). Such a packet that arrives while its ring's image is open
waits. Its header and at most five further beats, of it or of the packets
after it, are taken into the input buffer, and the port then stalls both
rings until that image is released. The source must avoid that by
following ``s_axis_room`` (section 3.7).

3.3 TABLE
---------

A TABLE packet loads one Huffman table for the ring's next image. Its
payload is that of one table of a JPEG DHT segment. Tables persist on their
ring until overwritten or until reset.

.. table:: TABLE payload

   ==========  ==============================================================
   Bytes       Contents
   ==========  ==============================================================
   0           class in bits 7:4 (0 DC, 1 AC), identifier in bits 3:0 (0, 1)
   1 to 16     number of codes of length 1 to 16
   17 onwards  symbol values, in code order
   ==========  ==============================================================

The count must be 17 plus the number of codes. A table is bad when the
class is not 0 or 1, the identifier is not 0 or 1, the codes number more
than 12 (DC) or 162 (AC), the counts over-fill the code space of any
length (the JPEG rule that no code is all ones is also enforced), or the
packet is malformed. A bad table marks the ring's next image in error from
its first block (section 5), and its symbol writes never leave the 32
words of the table that its class and identifier select. A bad class or
identifier, or a TABLE too short to hold them, writes nothing.

3.4 LAYOUT
----------

A LAYOUT packet opens an image on its ring.

.. table:: LAYOUT payload

   ==========  ==============================================================
   Bytes       Contents
   ==========  ==============================================================
   0           blocks in an MCU, 1 to 10
   1 to 10     component of block 0 to 9 of the MCU, 0 to 3
   11 to 14    tables of component 0 to 3: DC identifier in bit 4,
               AC identifier in bit 0
   15, 16      MCUs in the image, 1 to 65535, least significant byte first
   17, 18      restart interval in MCUs, 0 for none, least significant first
   ==========  ==============================================================

The count must be 19. A LAYOUT with 0 or more than 10 blocks, an MCU count
of 0, or a malformed packet opens the image in error. Such an image still
emits its full block count (``MCUs * blocks``, with 1 block for a block
count of 0 or over 10 and 1 MCU for an MCU count of 0) as error blocks.
Unused block entries and table bits are ignored.

3.5 CONFIG and DATA
-------------------

A CONFIG packet sets the ring's checkpoint interval for its next LAYOUT
onwards. Payload byte 0 gives the interval in MCUs, 1 to 255; 0 is taken
as 1. The count must be 1. After reset the interval is 2 on both rings.
The interval changes where lanes start their work and never the output.

DATA packets carry the image's entropy-coded bytes as they stand in the
JPEG file between SOS and EOI, with stuffed zero bytes and restart markers
in place. Every DATA packet except the image's final one must carry a
multiple of 16 bytes. The final packet may carry any count from 0 to 1024.
Data for a ring with no open image is discarded.

3.6 Malformed packets
---------------------

A malformed TABLE is a bad table. A malformed LAYOUT opens the image in
error. A malformed CONFIG is ignored. A malformed DATA packet ends the
image's data at the start of that packet, and the image's later DATA
packets are discarded up to its final one. The image then decodes up to
that point and is in error from there (section 5) unless its last MCU ends
before it. A malformed DATA packet with ``final`` set still ends the
image. A DATA packet with more than 1024 bytes, or a non-final one that is
not a multiple of 16, is malformed. A TABLE, LAYOUT or CONFIG whose count
differs from the one its section requires is malformed.

3.7 Ready and room
------------------

``s_axis_tready`` is low during reset and while the port waits (section
3.2). It may fall at other times for at most 64 cycles while a bank write
or the table builder waits for its turn.

Bit ``r`` of ``s_axis_room`` is high while ring ``r`` has an open image
and at least 65 words of free space that no started packet has claimed,
or has no open image at all. A DATA header claims ``ceil(count / 16)``
words. The bit is low from the header of an image's final DATA packet until
that image is released. It rises within 64 cycles, plus one for each
restart marker in the image's last checkpoint interval, after the later of
its last block leaving the egress and its final DATA packet being taken.
A header or beat accepted on edge ``t`` is counted in ``s_axis_room`` from
the output that follows edge ``t + 2``. A source therefore decides on a new
ring ``r`` packet only from ``s_axis_room`` sampled on edge ``t + 3`` or
later, where ``t`` is the edge that took the previous ring ``r`` header.
Packets for the other ring may go meanwhile. A source that keeps this rule
never sees a DATA packet wait for ring space, and its TABLE, LAYOUT and
CONFIG packets never wait (section 3.2). A DATA packet started without
room can stall both rings indefinitely, so the source must keep this rule
for every packet.

4. Egress blocks
================

Each block leaves as four beats. Beat ``k`` carries coefficients ``16k``
to ``16k+15`` in natural (row-major) order, coefficient ``16k+i`` in bits
``16i+15`` to ``16i`` as a two's complement value. The DC coefficient is
the sum of the DC predictor and the decoded difference, kept modulo 2048
and sign-extended from 11 bits. AC coefficients are the decoded values.
The predictor of each component is 0 at the start of the image and after
every restart marker.

.. table:: ``m_axis_tuser``

   ======  ==========================================================
   Bit     Meaning
   ======  ==========================================================
   0       ring of the image
   2:1     component of the block
   3       decode error: the block is zeros and the image is in error
   ======  ==========================================================

An error block carries the component that the LAYOUT gives its place in
the MCU, and component 0 for a bad LAYOUT.

``m_axis_tuser`` and ``m_axis_tlast`` are equal on the four beats of a
block, except that ``m_axis_tlast`` is high only on the fourth beat of the
image's last block. An image emits exactly ``MCUs * blocks`` blocks, MCU by
MCU, and within an MCU in the LAYOUT's block order. Blocks of one image
leave in that order. Blocks of the two rings' images interleave in any
order, block by block. No other block's beats come between the four beats
of one block, but ``m_axis_tvalid`` may be low between them.

5. Decode errors
================

The decode errors are:

- a code that matches no entry of the table in use,
- an AC run that passes coefficient 63,
- a DC symbol over 11, or an AC symbol whose size (low four bits) is over
  10,
- a restart marker missing, out of sequence, or found where data is
  expected, and any other marker in the data,
- a symbol whose bits reach past the end of the image's data,
- a bad table on the ring before the LAYOUT, or a bad LAYOUT.

An AC symbol of size 0 ends the block unless its run is 15 (ZRL), as in
the decoding procedure of ITU-T T.81 (Annex F.2.2.2). A ZRL stands for 16
zero coefficients. A ZRL that reaches coefficient 63 ends the block, and
one that would pass it is a run past 63. An error in a marker, or a marker
met where data is expected, is charged to the block whose symbol needs the
bits at or after it. Where the marker ends a restart interval, that is the
first block of the next MCU.

The block in which an error is found, and every later block of the image,
leave as zeros with ``m_axis_tuser[3]`` high. Blocks before it are exact.
The rest of the image's data is discarded, and the image is released as
usual. The other ring is not affected.

Entropy data is read with the JPEG rules. A 0xFF byte followed by 0x00 is
a data byte 0xFF. A 0xFF byte followed by 0xFF is a fill byte and is
skipped. A 0xFF byte followed by 0xD0 to 0xD7 is restart marker RST0 to
RST7. Any other byte after 0xFF is a marker that is not allowed in the
data. A 0xFF that ends the data is not a data byte. At the end of each
restart interval, except after the image's last MCU, the bits up to the
next byte boundary are padding, and the next bytes, after any fill bytes,
must be marker RSTn with ``n`` the interval's number modulo 8, counting
from 0. Padding bits are not checked. Bytes after the image's last MCU are
discarded, and the image is released once its final DATA packet has come.

6. Release and flow control
===========================

An image is released when its last block has left the decode lanes and
its final DATA packet has been taken. Its ring's space is then free and its
ring has no open image. An image whose data extends past the ring holds
space only behind its oldest reader, so any image size can pass through a
ring of 16 KB.

The slice decodes one symbol a cycle in total while both rings hold an
image and blocks average at least five symbols. A block needs four egress
cycles, so an image of fewer symbols a block is limited by the egress, to
no less than 0.9 egress beats a cycle.

Bank accesses are arbitrated round-robin among the ingress writer, the
skim and the lanes. Two images on different rings never share a bank row,
so their order is free. Within a ring, a word is never overwritten before
its oldest reader, so reads and writes of one word cannot meet.

7. Reset
========

``rst_n`` is sampled by a two-stage synchronizer and spread by a
registered tree of two stages. The clock must run during reset. With
``rst_n`` first sampled low on rising edge ``E``, ``s_axis_tready``,
``s_axis_room`` and ``m_axis_tvalid`` are low from the output after edge
``E+3``, and all control state is reset on edge ``E+4``. With ``rst_n``
first sampled high on edge ``E``, the units leave reset on edge ``E+4``,
``s_axis_tready`` is high and ``s_axis_room`` reads 3 from the output after
edge ``E+4``, and an ingress beat held valid through the release is
accepted on edge ``E+5``.

A reset ends every open image. Blocks and packets in flight are lost, the
tables are undefined until loaded again, and the checkpoint interval
returns to 2 on both rings. There is one clock domain, so no reset acts on
part of the slice alone.

8. Scan
=======

With ``scan_en`` high every flip-flop of the slice shifts on its chain
from ``scan_in[c]`` to ``scan_out[c]``, at up to 100 MHz. The chains have
about equal length. Chain order and length are given by the netlist's
chain report. Each shift inverts the data at every scan flop, since the
scan flop has only an inverting output. ``scan_out`` is 0 in the RTL,
before scan insertion.
