Maoming-ROT interface
=====================

Maoming-ROT is seen from outside as one block, ``rot_top``, with a compressed tile stream in, a compressed tile
stream out and a register ring. Inside, ``rot_top`` joins four ``rot_lane`` partitions and one ``rot_buffer``
partition. This document gives every port of the three levels, the packet and register formats, and what
happens wherever two requests meet on one resource. The design itself is described in the specification
(``doc/spec.rst``).

Conventions
-----------

- A cycle is one period of the clock named. "Cycle t+k" counts rising edges after cycle t.
- Every reset is active low. ``core_rst_n`` and ``ring_rst_n`` are asynchronous at the pins. Inside, every
  register uses a synchronous reset derived from them.
- A pulse is high for exactly one cycle.
- A tile is ``TILE_W`` x ``TILE_W`` pixels (``TILE_W`` = 128 unless stated). Pixel (y, x) has y counted from the
  top row and x from the left column. A pixel of 1 is black.

Pixels, rotation and bank layout
--------------------------------

Tiles are coded as generic regions with template 2 (GBTEMPLATE = 2, adaptive pixel at its nominal place
(x+2, y-1), TPGDON = 0) and the MQ coder, after ITU-T T.88, section 6.2.5 and Annex E. All 1,024 contexts start
at index 0 and MPS 0 at the start of every tile. Pixels outside the tile read as 0. The context number CX is
formed with bit 0 the pixel just decided (x-1, y), bit 1 (x-2, y), bits 2 to 5 the pixels (x+1, y-1), (x, y-1),
(x-1, y-1) and (x-2, y-1), bit 6 the adaptive pixel (x+2, y-1), and bits 7 to 9 the pixels (x+1, y-2), (x, y-2)
and (x-1, y-2). Since every context starts in the same state, this numbering does not change the coded data; it
names the contexts in the tests and places eight neighbours in one SRAM word. Every pixel is one decision,
in raster order. The coded data of a tile is the encoder's output including the 0xFF 0xAC end marker.

The rotation code r turns the tile clockwise. With W = ``TILE_W``:

====  ===============  ==============================
r     rotation         output pixel
====  ===============  ==============================
0     none             out(y, x) = in(y, x)
1     90 clockwise     out(y, x) = in(W-1-x, y)
2     180              out(y, x) = in(W-1-y, W-1-x)
3     270 clockwise    out(y, x) = in(x, W-1-y)
====  ===============  ==============================

For example, a single black input pixel at (0, 0) lands at (0, W-1) for r = 1, at (W-1, W-1) for r = 2 and at
(W-1, 0) for r = 3. When a lane's ``invert`` bit is set, every output pixel is inverted after rotation.

In a bank, block (R, C) of a tile (R, C from 0 to W/8-1) is word R*(W/8)+C, and pixel (y, x) of a block is bit
8y+x of the word.

rot_top ports
-------------

=====================  ===  =====  ===========  =================================================================
port                   dir  width  clock        description
=====================  ===  =====  ===========  =================================================================
core_clk               in   1                   core clock, 850 MHz
core_rst_n             in   1      async        core reset
ring_clk               in   1                   register ring clock, 100 MHz, asynchronous to core_clk
ring_rst_n             in   1      async        ring reset
s_axis_tdata           in   64     core_clk     input stream data
s_axis_tvalid          in   1      core_clk     input stream valid
s_axis_tready          out  1      core_clk     input stream ready (registered)
s_axis_tlast           in   1      core_clk     last beat of an input packet
s_axis_tdest           in   2      core_clk     lane number of the beat
s_axis_lane_ready      out  4      core_clk     per-lane credit (registered), see the credit rule
m_axis_tdata           out  64     core_clk     output stream data (registered)
m_axis_tvalid          out  1      core_clk     output stream valid (registered)
m_axis_tready          in   1      core_clk     output stream ready
m_axis_tlast           out  1      core_clk     last beat of an output packet (registered)
m_axis_tdest           out  2      core_clk     lane number of the beat (registered)
ring_in_valid          in   1      ring_clk     ring word valid
ring_in_data           in   32     ring_clk     ring word
ring_out_valid         out  1      ring_clk     ring word valid (registered)
ring_out_data          out  32     ring_clk     ring word (registered)
scan_en                in   1                   scan shift enable, 0 in functional mode
scan_in                in   21                  scan chain inputs
scan_out               out  21                  scan chain outputs
=====================  ===  =====  ===========  =================================================================

Scan chains 0 to 15 are the lanes' (four a lane, lane n on chains 4n to 4n+3), 16 and 17 the buffer's, 18 and 19
the top's own core_clk registers and 20 the ring_clk registers. Every port of the two streams and the ring is
taken into or driven from a register, so no port has a combinational path to another port.

Input stream
------------

The input stream carries packets from the page DMA, interleaved per lane by ``s_axis_tdest``. A beat is
transferred in a cycle with ``s_axis_tvalid`` and ``s_axis_tready`` both high. Beats of one lane stay in order.
Beats of different lanes may interleave beat by beat.

Credit rule
~~~~~~~~~~~

The stream is shared by four lanes, so each lane has a credit bit ``s_axis_lane_ready[n]``. A burst is one to
eight beats with the same ``s_axis_tdest``, sent without a beat of another lane between them. The source may start
a burst for lane n only in a cycle in which it sees ``s_axis_lane_ready[n]`` high, and may not start the next
burst for lane n before the previous one has ended. A burst may end before its eighth beat, at TLAST or
otherwise.

``s_axis_lane_ready[n]`` is high when lane n's input FIFO in the dispatcher has room for eight beats beyond all
beats already transferred. A source that keeps the rule therefore never sees ``s_axis_tready`` low outside reset.

A source that breaks the rule (a ninth beat in one burst, or a burst started while the bit is low) is not
rejected. The beat enters the input skid buffer, and when the lane's FIFO is full ``s_axis_tready`` falls for
every lane until that FIFO has room again. No beat is lost or reordered, but the other lanes wait. A source that
has broken the rule keeps it again for the bursts that it starts after a cycle in which ``s_axis_tready`` is high
and it offers no beat.

Input packet
~~~~~~~~~~~~

The first beat of a packet is the header. The code bytes follow, eight to a beat, and TLAST marks the last beat.
Byte k of the code is in data beat k/8 (counted from 0 after the header), bits [8(k mod 8)+7 : 8(k mod 8)].
Unused bytes of the last beat are ignored.

=======  ==============  ====================================================
bits     field           value
=======  ==============  ====================================================
63:56    tag             0xC1
55:48    reserved        0
47:32    byte count N    number of code bytes, 1 to 4095
31:18    reserved        0
17:16    rotation        r, as in the rotation table
15:0     tile number     copied to the output packet
=======  ==============  ====================================================

A well-formed packet has exactly ceil(N/8) data beats. The code data that the decoder sees is always bytes 0 to
min(N, 8m)-1 of the packet, where m is the number of data beats before TLAST (m = 0 when TLAST is on the
header), followed by 0xFF bytes for as long as the decoder asks. The decoder therefore never waits for input
that belongs to the next packet. After its last decision it discards what remains of the packet up to TLAST.

=================  =====================================================  ====================================
case               condition                                              outcome
=================  =====================================================  ====================================
bad header         tag is not 0xC1, a reserved bit is set, or N is 0 or   packet discarded up to TLAST; output
                   above 4095                                             packet of header and trailer only,
                                                                          byte count 0, status bit 0
short packet       TLAST on data beat m < ceil(N/8), or on the header     tile decoded from the bytes received
                                                                          and 0xFF after them; status bit 1
long packet        no TLAST on data beat ceil(N/8)                        beats after it up to TLAST
                                                                          discarded; status bit 2
=================  =====================================================  ====================================

Output stream
-------------

Each input packet gives exactly one output packet on the same ``m_axis_tdest``, and each lane's output packets
leave in the order of its input packets. Beats of different lanes interleave beat by beat, in round-robin order
among the lanes that have a beat ready, so a lane with a slow tile never holds up the others. The merger's output
is a registered skid buffer, and ``m_axis_tvalid`` stays high with its data unchanged until ``m_axis_tready`` is
seen high.

An output packet is a header beat, the data beats and a trailer beat with TLAST. Data beats pack the code bytes
as on input, with unused bytes of the last beat 0.

=======  ==============  ====================================================
bits     field           value
=======  ==============  ====================================================
63:56    tag             0xC2 in the header, 0xC3 in the trailer
47:32    byte count      trailer only: number of code bytes sent
23:16    status          trailer only: bit 0 bad header, bit 1 short packet,
                         bit 2 long packet, bits 7:3 zero
17:16    rotation        header only: r of the input header
15:0     tile number     tile number of the input header
=======  ==============  ====================================================

All other bits are 0. For a bad header, the rotation and tile number are taken from bits 17:16 and 15:0 of the
received header as they are.

Register ring
-------------

The ring is a daisy chain of nodes on ``ring_clk``. A word enters on ``ring_in_*`` and leaves on ``ring_out_*``
one ring cycle later unless this node takes it.

=======  ===========  ====================================================================
bits     field        meaning
=======  ===========  ====================================================================
31:30    kind         01 read request, 10 write request, 11 reply, 00 other
29:26    hop          requests only: 0 addresses this node; 0 in a reply
25:24    status       replies only: 00 done, 01 core in reset, 10 no such register
23:16    address      register address
15:0     data         write data in a write request and its reply, register value in a
                      read reply
=======  ===========  ====================================================================

- A request with hop 0 is taken by the node and answered by a reply with the same address. A request with a
  nonzero hop is forwarded with hop reduced by one. Replies and words of kind 00 are forwarded unchanged.
- The ring master keeps one access outstanding on the whole ring: it sends the next request only after the
  reply to the previous one has returned. There is no back-pressure on either ring port.
- If the rule is broken, a request for this node that arrives while the node is still serving one is dropped
  without a reply. A word to be forwarded always leaves one cycle after it arrived, and a reply that is ready in
  the same cycle waits in the node until a cycle without a forwarded word.
- A ring-domain register is answered three ring cycles after its request entered ``ring_in``. A core-domain
  register is answered when the core acknowledges, seven ring cycles after the request with the core running. If no
  acknowledge arrives within 16 ring cycles of the node raising its request, the reply has status 01 and data 0,
  and leaves 18 ring cycles after the request entered.

Registers
~~~~~~~~~

==========  ==============  ======  ======  ======================  =========================================
address     name            domain  access  reset value             description
==========  ==============  ======  ======  ======================  =========================================
0x00        ID              ring    RO      0x5254                  block identifier
0x01        RING_STATUS     ring    RO      0x0001                  bit 0: core in reset
0x02        SCRATCH         ring    RW      0x0000                  free for software
0x10        CTRL            core    RW      0x0000                  bits 3:0: invert for lanes 3 to 0,
                                                                    bits 15:4 read 0
0x11        BANK_FREE       core    RO      0x00FF                  bits 7:0: bank n is in the free pool
0x12-0x15   TILES0-3        core    RO      0x0000                  output packets handed to the merger by
                                                                    lane 0 to 3, modulo 65536
0x16-0x19   ERRORS0-3       core    RO      0x0000                  of those, packets with a nonzero status
0x1A        ENGINE_STATUS   core    RO      0x0010                  bits 3:0: lane n has a packet in flight,
                                                                    bit 4: engine idle (from release 1.1)
==========  ==============  ======  ======  ======================  =========================================

A read of another address, or a write to one, is answered with status 10 and data 0 three ring cycles after the
request, also while the core is in reset, and release 1.0 answers 0x1A so too. A write to a read-only register is
ignored and answered with status 00. ``CTRL`` is static: a lane samples its invert bit when it accepts a tile's
header, so a change takes effect from the next tile on each lane.

Engine status
~~~~~~~~~~~~~

``ENGINE_STATUS`` is present from release 1.1. It lets the controller learn that no packet is open on either stream
before it writes ``CTRL`` or asserts ``core_rst_n``. A packet of lane n is in flight from the cycle in which its
header beat is transferred on the input stream until both its trailer beat has been transferred on the output stream
and its TLAST beat on the input stream. Bit n is 1 while any packet of lane n is in flight, and bit 4 is 1 when bits
3:0 are all 0. Bits 15:5 read 0.

=============================  ==========================================================================================
case                           outcome
=============================  ==========================================================================================
bad header                     its output packet, header and trailer only, can leave before the input TLAST; the lane
                               stays in flight until that TLAST has been transferred as well
long packet                    its trailer can leave while the tail of the input packet is still arriving, and any
                               packet's trailer can leave before an input TLAST that a slow source sends late; the lane
                               stays in flight until the input TLAST
core reset in mid-packet       every open packet is abandoned and the status is cleared with the engine; a read while
                               the core is in reset is answered after 16 ring cycles with status 01; a read that the
                               core takes in the last cycles before it enters reset may be answered with status 00 and
                               the value before the reset, or with status 01; the first read that the core takes after
                               the reset returns 0x0010 unless a header has been transferred since
ring reset                     the status is a core-domain register and is not disturbed
read meeting a beat            the value counts every beat transferred up to two core cycles before the cycle in which
                               the core takes the read value; a header in either of the last two cycles is not yet seen,
                               and a trailer in them still shows its packet in flight
=============================  ==========================================================================================

With the core running, the core takes the read value of a request that was on ``ring_in`` in ring cycle t at the
4th or 5th rising edge of ``core_clk`` after the ``ring_clk`` edge that starts ring cycle t+3.

A read of 0x0010 therefore means that, two core cycles before the core took the read, no packet was open on either
stream. The controller stops the page DMA from starting packets before it reads the register, and an idle read then
means that a core reset abandons nothing on either stream.

Core-domain registers are reached by a four-phase request and acknowledge. The ring node holds address, data and
direction in ring-domain registers, raises a request, and waits for the core's acknowledge through a
synchronizer. The core captures write data, or captures the read value into a hold register, and raises its
acknowledge. The node takes the read value while the acknowledge is high, drops its request and waits for the
acknowledge to fall before it serves the next access.

Resets
------

==================  ==========================================================================================
event               behaviour
==================  ==========================================================================================
core reset alone    ``core_rst_n`` low for at least 16 core cycles. Within 4 core cycles of the pin falling,
                    ``s_axis_tready``, ``s_axis_lane_ready`` and ``m_axis_tvalid`` are low, and they stay low
                    until the reset has ended. Every core register, lane, bank and FIFO is cleared, including
                    ``CTRL``, the counters and the bank pool. Beats accepted between the pin falling and the
                    engine entering reset are discarded. The ring keeps running and ``RING_STATUS`` bit 0 reads 1
                    from at most 3 ring cycles after the core has entered reset, and 0 again at most 3 ring
                    cycles after the core has left it.
after core reset    ``s_axis_tready`` and ``s_axis_lane_ready`` rise together no later than the 12th rising
                    edge of ``core_clk`` after ``core_rst_n`` is sampled high, and the cycle in which they are
                    first seen high can transfer a beat. Every lane and bank is idle, so the first beat for each
                    lane must be a header.
ring reset alone    ``ring_rst_n`` low for at least 4 ring cycles. The ring node is cleared, ``SCRATCH``
                    included. From the 6th rising edge of ``ring_clk`` after the pin falls, ``ring_out_valid``
                    is low and words on ``ring_in`` are dropped. A word on an earlier edge may still be
                    forwarded or taken, and a core-register write that the node has taken may be performed
                    without a reply. ``CTRL`` and every other core register keep their values, and tiles in
                    flight are not disturbed.
after ring reset    Words on ``ring_in`` are taken from the 4th rising edge of ``ring_clk`` after
                    ``ring_rst_n`` is sampled high. ``RING_STATUS`` reads 1 until the core status has passed the
                    synchronizer, at most 3 ring cycles.
==================  ==========================================================================================

At power-up both resets are asserted together, and ``core_rst_n`` is released no earlier than ``ring_rst_n``.
The ring node's request to the core is undefined until the ring reset has acted, which can be a ring cycle after
a ring reset of minimum length has ended. The core takes a request only after it has seen the request low since
its own reset ended, so it never takes that state as an access, and ``CTRL`` is 0x0000 after any power-up that
keeps these rules. A reset of either domain alone, later, needs no such order.

A core reset abandons every open packet on both streams. The page DMA and the head formatter are reset by the
same ``core_rst_n``, and after it the first beat for each ``s_axis_tdest`` and each ``m_axis_tdest`` is a header.
A ring access to a core register while the core is in reset is never acknowledged and is answered after 16 ring
cycles with status 01, so a read never returns a cleared counter as valid data. Such an access is never
performed, even when the core leaves reset before the 16 ring cycles have passed, and a write answered with status
00 has been performed. Releases 1.0 to 1.3 could perform a write that was answered with status 01, and take the
node's power-up state as an access.

rot_lane ports
--------------

All outputs are driven by registers and all inputs go straight into registers, except ``clk`` and ``scan_*``.

=============  ===  =====  ========================================================================
port           dir  width  description
=============  ===  =====  ========================================================================
clk            in   1      core clock
rst_n          in   1      core reset, synchronous, registered once more inside the lane, low for
                           at least 16 cycles. Inputs are taken from the second cycle in which it
                           is high.
scan_en        in   1      scan shift enable
scan_in        in   4      scan chain inputs
scan_out       out  4      scan chain outputs
in_data        in   64     beat from the dispatcher
in_valid       in   1      beat valid
in_last        in   1      last beat of a packet
in_credit      out  1      pulse: one beat left the lane's receive buffer
out_data       out  64     beat to the merger
out_valid      out  1      beat valid
out_last       out  1      last beat of a packet
out_credit     in   1      pulse: one beat left the lane's output FIFO in the merger
alloc_req      out  1      pulse: request one bank
alloc_grant    in   1      pulse: one bank granted
alloc_bank     in   3      the bank granted, valid with ``alloc_grant``
free_valid     out  1      pulse: release one bank
free_bank      out  3      the bank released, valid with ``free_valid``
bw_valid       out  1      bank write
bw_bank        out  3      bank written
bw_addr        out  8      word written (block R*(W/8)+C)
bw_data        out  64     block data
br_valid       out  1      bank read
br_bank        out  3      bank read
br_addr        out  8      output block read, R*(W/8)+C in the rotated tile
br_rot         out  2      rotation code of the read
bd_valid       in   1      read data valid
bd_data        in   64     output block, pixel (y, x) of the block at bit 8y+x
cfg_invert     in   1      invert the output pixels (static)
stat_done      out  1      pulse in the cycle in which an output packet's trailer is on
                           ``out_valid``
stat_error     out  1      pulse with ``stat_done`` when the packet's status is nonzero
=============  ===  =====  ========================================================================

Stream credits
~~~~~~~~~~~~~~

Both streams between the top and a lane use credits. The top holds 8 credits for each lane's receive buffer after
reset, spends one for each beat it sends with ``in_valid`` and regains one for each ``in_credit`` pulse. The lane
holds 8 credits for its output FIFO in the merger, spends one for each ``out_valid`` beat and regains one for each
``out_credit`` pulse. A sender with no credit sends nothing, so no beat is ever refused. Eight entries cover the
round trip of the farthest lane placement.

Bank pool
~~~~~~~~~

A lane sends ``alloc_req`` and waits for its ``alloc_grant``. It keeps at most one request outstanding and holds at
most two banks, one being written by its decoder and one being read by its encoder. The pool answers every request
with exactly one grant, of the lowest-numbered free bank, as soon as a bank is free. ``alloc_bank`` is 0 after
reset and holds the last bank granted while ``alloc_grant`` is low. Requests of several lanes in
one cycle are granted in round-robin order, starting with the next lane after the one granted last (lane 0 after
reset). A lane returns a bank with ``free_valid`` after the data of its last
read has arrived. A request made while the lane already holds two banks waits until it has released one. A lane
sends no second request before its grant.

Bank access
~~~~~~~~~~~

A lane writes the 256 blocks of a decoded tile into its decoding bank, one ``bw_valid`` a cycle at most, in any
order. When the tile is complete and its last write has passed the bank (at least four cycles after the last
``bw_valid``), the bank is handed to the lane's encoder, which reads the 256 blocks of the rotated tile, each once.

A read has a fixed latency. For ``br_valid`` high in cycle t, ``bd_valid`` is high in cycle t+5 with the data, and
the lane's data register holds it in cycle t+6. The latency is the same for every bank and every lane.
``bd_data`` is 0 after reset and holds the last read's data while ``bd_valid`` is low. The buffer
turns the output block (R, C) and rotation r into a source block and a bit order (N = W/8):

====  ======================  ===================================
r     source block            output pixel (y, x) of the block
====  ======================  ===================================
0     (R, C)                  source pixel (y, x)
1     (N-1-C, R)              source pixel (7-x, y)
2     (N-1-R, N-1-C)          source pixel (7-y, 7-x)
3     (C, N-1-R)              source pixel (x, 7-y)
====  ======================  ===================================

Where requests meet
~~~~~~~~~~~~~~~~~~~

================================================  ============================================================
meeting                                           outcome
================================================  ============================================================
write and read at one bank in one cycle           the write is performed; the read still returns at its fixed
                                                  latency, with undefined data. A lane never does this, since a
                                                  bank is either decoding or encoding.
two lanes at one bank                             cannot happen: a bank belongs to one lane from its grant to
                                                  its release
write or read by a lane that does not own the     the write is dropped; the read returns at its fixed latency
bank                                              with data 0; a release of such a bank is ignored
requests of several lanes at the pool             round-robin grant order, one grant each
ring access to the core while it is in reset      answered after 16 ring cycles with status 01, data 0
ring request while the node serves another        dropped, no reply
reply and forwarded word at ``ring_out``          forwarded word first, the reply in the next free cycle
bytes past a packet's byte count                  ignored; beats past ceil(N/8) make a long packet
beat for a full lane FIFO                         ``s_axis_tready`` low for all lanes until it has room
================================================  ============================================================

rot_buffer ports
----------------

For each lane n from 0 to 3, the buffer has the lane's bank pool, write and read ports with the prefix ``l<n>_``
and the opposite direction (for example ``l2_alloc_req`` is an input and ``l2_bd_data`` an output). All outputs
are driven by registers and all inputs go straight into registers.

=============  ===  =====  ========================================================================
port           dir  width  description
=============  ===  =====  ========================================================================
clk            in   1      core clock
rst_n          in   1      core reset, synchronous, registered once more inside the buffer, low for
                           at least 16 cycles. Inputs are taken from the second cycle in which it
                           is high.
scan_en        in   1      scan shift enable
scan_in        in   2      scan chain inputs
scan_out       out  2      scan chain outputs
l<n>_*         n/a  n/a    the lane's ``alloc_*``, ``free_*``, ``bw_*``, ``br_*`` and ``bd_*`` ports
stat_free      out  8      bank n is in the free pool
=============  ===  =====  ========================================================================
