Maoming-ROT specification
=========================

Maoming-ROT is the tile rotation engine of an inkjet press controller. It takes compressed 128 x 128 bilevel
halftone tiles from the page DMA, decodes them, turns them by 0, 90, 180 or 270 degrees clockwise, and codes them
again for the head formatter. Tiles are generic regions with template 2 and the MQ arithmetic coder of ITU-T T.88
(section 6.2.5 and Annex E), with typical prediction off, so every pixel is one coder decision. The block is built
in ASAP7 for 850 MHz at the slow corner (SS, 0.63 V, 100 C).

The ports, packet formats, registers and reset behaviour are specified in the interface document
(``doc/interface.rst``). This document describes how the block is built and why its sizes are what they are.

Structure
---------

We build one top level, ``rot_top``, around two hardened partitions:

- ``rot_lane``, four instances. Each lane has one MQ decoder and one MQ encoder, each with its own context SRAM,
  and flop strip buffers between them and the bank ports.
- ``rot_buffer``, one instance. Eight 256 x 64 SRAM banks, each holding one tile as 8 x 8 pixel blocks, with a
  4-to-8 write crossbar, an 8-to-4 read crossbar and the block permutation for rotation.
- The top's own logic: the dispatcher for the input stream, the merger for the output stream and the register
  ring node.

A tile enters on the input stream with its lane number in TDEST. The lane parses the header, takes a free bank from
the pool in the buffer, decodes the tile and writes it into the bank as 256 blocks. When the tile is complete the
bank passes to the same lane's encoder, which reads the blocks back through the read crossbar in the order of the
rotated tile, codes the rotated tile in raster order and sends it to the merger. Each lane keeps its tiles in
order, and the lanes are independent of each other.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - level
     - unit
     - function
   * - rot_lane
     - ``rot_lane_ctrl``
     - receive buffer, header check, bank request, tile queue from decoder to encoder, bank release
   * -
     - ``rot_mq_decoder``
     - MQ decoder with byte input, context former input, one decision per two cycles
   * -
     - ``rot_dec_strip``
     - rows behind the decoder for the context, 8 x 8 blocks to the bank write port
   * -
     - ``rot_mq_encoder``
     - MQ encoder with byte output, carry and bit stuffing, flush, and the output packetizer
   * -
     - ``rot_enc_strip``
     - fetches rotated blocks, gives raster pixels and contexts to the encoder
   * -
     - ``rot_ctx_ram`` x2
     - context SRAM wrapper with per-word valid flops and write bypass
   * - rot_buffer
     - ``rot_bank_ram`` x8
     - wrapper of one ``fakeram_256x64`` bank
   * -
     - ``rot_write_xbar``
     - per-bank 4:1 select and bank input register
   * -
     - ``rot_read_xbar``
     - per-lane 8:1 select and in-block bit rotation
   * -
     - ``rot_block_perm``
     - block address permutation for each rotation, per lane
   * -
     - ``rot_bank_alloc``
     - free-bank pool, one grant a request, at most two banks a lane, ownership check
   * - rot_top
     - ``rot_dispatch``
     - input skid buffer, TDEST demultiplexer, per-lane input FIFOs and credit outputs
   * -
     - ``rot_merge``
     - per-lane output FIFOs, per-beat round-robin merger, output skid buffer
   * -
     - ``rot_ring_node``
     - register ring node on ``ring_clk``, core-domain registers and the crossings between them
   * -
     - ``rot_engine_status``
     - packets in flight on each lane, for the ``ENGINE_STATUS`` register (from release 1.1)
   * -
     - ``rot_reset_sync``, ``rot_sync``
     - reset and level synchronizers
   * - all
     - ``rot_clock_gate``
     - wrapper of the kit's integrated clock gate, opened during reset

The tile width ``TILE_W`` is a parameter of ``rot_lane`` and ``rot_buffer`` and of their units (96 to 128 in steps
of 8, 128 by default), and ``rot_top`` builds both partitions at 128. It sets the strip buffers, the number of bank
words used, (``TILE_W``/8)^2, and the cycles per tile.

Unit pipelines
--------------

The lane's units, at ``TILE_W`` = 128:

- ``rot_lane_ctrl`` takes beats into an 8-entry receive buffer, one clock gate an entry, and checks a header as it is
  written. It accepts a header only when the decoder is idle and its tile queue has room, and samples ``cfg_invert``
  then. A bad header's packet is discarded up to TLAST and its descriptor queued when the TLAST beat is taken. A good header requests a
  bank and starts the decoder when the grant arrives. A finished tile's descriptor (tile number, rotation, status,
  bank, invert) enters a 4-entry queue, and the encoder side is started when both its busy outputs are low. The
  bank is released on the encoder strip's ``reads_done``.
- ``rot_mq_decoder`` registers in cycle A everything that cycle B needs and that does not depend on the decision:
  C with one and with two code units inserted, as BYTEIN would add them, the shift that remains after the leading
  zeros of Qe, and both CT outcomes. Cycle B then forms A - Qe, compares, decides, writes the state byte and picks
  one of three registered outcomes. Bytes are turned into 8-bit units (7-bit after 0xFF, or the marker unit for ever)
  one a cycle from the receive buffer into a 4-entry ring, so byte supply never stalls the two-cycle rate in steady
  state. INITDEC runs as a shift by 15 on the same datapath.
- ``rot_dec_strip`` is one delay line of 7W+8 pixels (904 flops) under seven clock gates, shifted once a decision.
  The next context's word is formed from fixed taps two pixels ahead, with the rows above the tile and the columns
  outside it masked, and a finished block is taken from 64 fixed taps and written straight to the bank port. A band's
  blocks are written during its last row, so the next band never waits.
- ``rot_enc_strip`` holds the next band in W/8 block registers, one clock gate each, and the three working rows of the
  current band. Band n+1 is fetched as soon as band n's last row enters the working rows, about 24 cycles against the
  256 that row takes. Pixels and their contexts are formed from byte windows of the working rows with 16:1 byte and
  8:1 bit selects, so no 128-wide multiplexer is needed.
- ``rot_mq_encoder`` reads the next context one cycle ahead of its select cycle and merges that cycle's own write,
  looks up Qe in cycle A, and in cycle B forms A - Qe and C + Qe with prefix adders and renormalizes. Each decision
  pushes carry, shift count and C into a 4-entry queue, and a separate byte-out engine does one shift and BYTEOUT
  step a cycle on C, B and CT, so carry propagation and bit stuffing stay out of the loop. The packer fills 64-bit
  beats little-endian.

The buffer's read pipeline follows the bank access table below exactly. The bank input register takes only the
owning lane's access and lets a write win over a read. The pool answers a request three cycles after ``alloc_req``
with the lowest free bank, one grant a cycle, round-robin among lanes. At ``TILE_W`` = 128 the block permutation
reduces to wiring.

At the top, the dispatcher has a registered skid buffer behind ``s_axis_tready`` and a 12-entry FIFO a lane. When a
source looks at ``s_axis_lane_ready[n]``, up to three beats of the previous burst are still in the skid buffer and
the FIFO, so 11 entries are the least that let bursts to one lane follow each other without a gap, and the twelfth
is spare for a layout stage. Lanes 1 and 3, whose input crosses the die, have one pipeline stage each way,
credit return included. The merger has an 8-entry FIFO a lane, one stage each way for lanes 0 and 2, and merges
beat by beat in round-robin order into a registered skid buffer. The ring node reaches the core-domain registers
(``rot_core_regs``) through a four-phase request and acknowledge, with ``rot_sync`` on both signals and the data
held on the ring side.

Engine status
-------------

``rot_engine_status`` (from release 1.1) counts the packets in flight on each lane for ``ENGINE_STATUS``. It registers
the two streams' transfers first. ``s_axis_tvalid`` and ``m_axis_tready`` go straight into a flop each, with no gate
and no reset term, since the input stream's budget is nearly used at the top and both ports need hold repair on
every new branch. ``s_axis_tready``, and ``m_axis_tvalid`` with ``m_axis_tlast`` and ``m_axis_tdest``, are registers
already and are registered again. The TLAST and TDEST of an input beat come from the dispatcher's skid register: ready
is high only while the skid is empty, so the skid takes every beat that is transferred and holds it for the next
cycle.

In the next cycle each lane updates an open flag and a count behind one clock gate. The open flag is set by a beat of
the lane without TLAST and cleared by one with TLAST, so it is high from a header to its packet's TLAST. A beat of the
lane while the flag is low is a header and adds one to the count, and a trailer of the lane takes one off. The lane is
in flight while its flag is high or its count is not zero, and the engine is idle when no lane is. The register's
value is formed from these flops, so a read counts every transfer up to two cycles before the core takes it.

The open flag settles the packets whose output could leave before their input has ended. In this design a bad
header's descriptor and a long packet's trailer wait for the input TLAST, but the interface does not promise it, and
the flag keeps the status right either way. The flags, counts and transfer registers take the engine's reset, so a core reset clears them with the
open packets that it abandons. The ring node answers 0x1A as a core register, and the core registers select the
status as their eleventh entry.

Each count is 6 bits wide. A packet of lane n has at least one beat, so the packets between the input port and the
lane's header parser are at most the beats that fit there: 2 in the input skid buffer, 12 in the lane's dispatcher
FIFO, and 8 behind the lane's credits in its output register, its die crossing and its receive buffer, 22 in all.
Inside the lane at most 6 tiles are open: one in the decoder, 4 in the tile queue, whose room the header parser
waits for, and one in the encoder. A packet that has left the encoder is in flight only while its trailer is in the
merger, and the merger holds at most 8 beats of the lane behind its credits and 2 in the output skid buffer. That is
at most 38 packets, within the 63 that 6 bits count. A source that breaks the credit rule fills the FIFO to its 12
entries and no further, so the bound holds there too. The bench checks its own count against the flops and fails on
a count above 38 or a trailer with none in flight.

Coder loop
----------

Each coder resolves one decision in two cycles, and this loop sets the lane's timing. In the bit order of
template 2, bit 0 of the context CX is the pixel just decided, so the word address CX[9:3] of the next context is
known before the decision and only the byte select CX[2:0] waits for it.

- Cycle A. The context SRAM returns the word for CX. The byte for CX[2:0] is selected and merged with the bypass,
  and Qe, NMPS, NLPS and SWITCH are looked up and registered. The word address of the next context is presented to
  the SRAM in this cycle.
- Cycle B. A - Qe and the comparison with C give the decision, which selects the next byte. The updated state is
  written with its byte mask at the end of the cycle, and A and C are renormalized (leading-zero count and shift)
  and registered.

A context SRAM word holds eight contexts of one byte each (MPS, six-bit state index, one spare bit). Because the SRAM
returns the old word when a word is read and written on one edge, the wrapper keeps the last write (word address,
byte mask and data) and merges it into the next read. Contexts restart at index 0 and MPS 0 for every tile. Instead
of clearing 128 words, each word has a valid flop, cleared at tile start and sampled with the read address; an
invalid word reads as zero, and the first write to it writes the whole word with the other seven bytes zero.

Cycle A holds 218 ps of SRAM access plus its 10% derate, the byte select and the Qe table, about 700 ps of the
1,176 ps at SS. Cycle B holds a 16-bit subtract and compare and the renormalization, about 900 ps in RVT. The loop
must close with SLVT on at most 25% of cells.

Rates and overhead
------------------

A tile is 16,384 decisions, 32,768 cycles in each coder. The decoder and encoder of a lane work on consecutive
tiles at the same time, so a lane delivers a tile every 32,768 cycles plus its overhead, and four lanes deliver one
every 8,192 cycles plus a quarter of that overhead. The requirement of one tile about every 8,300 cycles leaves 432
cycles of overhead per tile in each lane, provided that no lane waits for another.

- The input stream gives each lane its own credit bit, so a lane whose FIFO is full never stops the others.
- Header handling, context clearing (a single cycle, through the valid flops), the first block fetch and the flush
  overlap the previous tile or take a few tens of cycles.
- The encoder's strip buffer fetches the next band's blocks while the current band is coded.

The bench measures the mean interval between tile completions at the output over a sustained run of all four lanes
and prints it with the tile size, and the goal holds their ratio, scaled to 128 x 128, to 8,300 cycles.

Bank access pipeline
--------------------

Every path from a lane to a bank has the same register stages, so every bank has the same latency. Counted in
edges after the lane's read request register:

====  ==========================================  ==================================
edge  register                                    place
====  ==========================================  ==================================
0     lane read request (``br_*``)                lane, at its buffer edge
1     port input                                  buffer, at the lane's port
2     permuted address and bank select            buffer, beside the bank
3     SRAM address capture                        bank
4     bank output                                 beside the bank
5     lane return select and bit rotation         buffer, at the lane's port
6     lane read data                              lane, at its buffer edge
====  ==========================================  ==================================

That is 6 cycles from the lane's request register to its data register, against the limit of 8. The top channel
between a lane and the buffer holds wire and repeaters only. Writes use the same stages up to the bank. A bank
belongs to one lane from its grant to its release, so two lanes never meet at a bank, and the decoder hands a bank
to its encoder only after its last write has passed edge 3.

Partition interfaces
--------------------

Every partition port is registered on both sides, so no interface between the partitions uses a plain valid and
ready pair. The stream interfaces between the top and a lane use credits with an 8-entry receive buffer at each
end, which covers the round trip of the farthest placement. ``alloc_req`` is a one-cycle pulse answered by exactly
one ``alloc_grant``.

Port budgets of the partitions split the period 40/20/40 for setup: the launching partition has 40% up to its port,
the top channel 20% and the capturing partition 40% from its port. A partition input therefore carries an input
delay of 60% of the period (706 ps at 1,176 ps), and an output an output delay of 60%. For hold, a partition's
outputs must stay stable 40 ps past its mean clock arrival at FF (a minimum output delay of -40 ps), and its inputs
keep a minimum input delay of 0. The top keeps the mean clock arrivals of all partitions within 20 ps of each other
at SS and FF, so a hold margin of 40 ps on one side covers the skew between two partitions. The lane's budgets hold
in all four of its placements, since a mirrored placement changes no path inside the lane.

At the 1 GHz speed grade's 1.000 ns the same split gives 600 ps of input and output delay at every partition
port, with the same -40 ps and 0 for hold. The grade's flat timing leaves at least 497 ps of setup slack on every
stage between a lane and the buffer, so the split holds there too (section 1 GHz speed grade).

Clocks, resets and modes
------------------------

========  ==================================  ==========  ==========
clock     port                                func        shift
========  ==================================  ==========  ==========
core      ``core_clk`` (partitions: ``clk``)  1.176 ns    10 ns
ring      ``ring_clk``                        10 ns       10 ns
========  ==================================  ==========  ==========

The two clocks are asynchronous. Setup uncertainty is 35 ps and hold uncertainty 8 ps on every clock, with 5%
early and late derates on cells and nets and 10% on the SRAMs, whose views are typical only. Setup is signed off
at SS and hold at SS and FF. In mode ``func`` ``scan_en`` is held at 0. In mode ``shift`` both clocks run at 100 MHz
and ``scan_en`` is free, so that it is timed from its port to every scan enable and clock gate test enable pin
against the scan ports' shift budget (6 ns at a partition's ports, 5 ns at the top's).

``core_rst_n`` and ``ring_rst_n`` are asynchronous at the pins. Each is synchronized in its own domain and then used
as a synchronous reset, since the kit's scan flops have no asynchronous reset. A partition's ``rst_n`` is the
synchronized core reset, driven from a register in the top and registered again at the partition's edge. Every
clock gate's enable is ORed with its level's registered reset, so that registers behind a closed gate are cleared
too. The dispatcher and merger leave reset after the partitions, so no port accepts a transfer while the logic
behind it is in reset.

Configuration lives in core-domain registers that only the core reset clears. The ring node loads them through a
four-phase request and acknowledge, with the data held on the ring side. A ring access to the core completes on the
core's acknowledge, or after 16 ring cycles without one it is answered as core in reset.

All flops are scan flops, in chains of one clock domain each. Synchronizer stages stay consecutive in a chain and
never end one. Every clock gate has its test enable on ``scan_en``. The flow times and repairs with ``scan_en``
free, so that shift paths get hold repair. Sign-off holds it at 0 by case analysis in mode ``func`` and times it
in mode ``shift``.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 20 8 18 54

   * - macro
     - count
     - where
     - use
   * - ``sram_1r1w_128x64``
     - 8
     - two in each lane
     - context states, 1,024 contexts of 8 bits, eight a word, byte write mask
   * - ``fakeram_256x64``
     - 8
     - buffer partition
     - one tile each, block (R, C) at word R*(``TILE_W``/8)+C, pixel (y, x) of a block at bit 8y+x

The context SRAM is a 1R1W memory with a byte write mask, which the kit does not have. Its LEF, typical Liberty and
behavioural model come from a generator in the repository (``macros/``), in the geometry rules of the kit's 128 x 64
memory (pins on M4 at the left edge, obstructions on M1 to M4, M4 supply stripes) and its timing figures (218 ps
clock to output, 50 ps setup and hold). Its 153 signal pins need 22 um of edge at the kit's pin pitch, so the view
is taller than the kit's 21.6 um. Both memories have a typical view only, so their timing carries a 10% derate and
every figure that depends on them is an estimate.

Floorplan
---------

The top is a 2:1 rectangle. The buffer partition sits at the centre of the middle row, with the dispatcher to its
west and the merger to its east in the same row. The lanes are wide and flat, two above the buffer and two below:

- lane 0 at R0 (north-west), lane 1 at MY (north-east), lane 2 at MX (south-west), lane 3 at R180 (south-east);
- every lane's buffer port sits at the inner end of its buffer-facing edge, so all four ports meet the crossbar at
  the centre;
- a lane's stream and register pins sit at the middle-row end of its outer edge; the input of lanes 1 and 3 and the
  output of lanes 0 and 2 cross the die in the middle row, with pipeline registers there;
- the ring node sits in the middle row beside the dispatcher, and the ring pins on the south edge reach it through
  the channel between lanes 2 and 3;
- plain channels between partitions are at most 8 um wide.

Inside a lane the decoder and its context SRAM sit at the outer end beside the stream pins, the strip buffers in the
middle, and the encoder with its SRAM at the inner end beside the buffer port. In the buffer partition the crossbar
is in the centre under the four lane ports, and the banks stand in two groups of four at the west and east ends,
centred in height with their pins toward the centre and gaps between them for pin access. This leaves routing bands
on every layer above and below the banks, since over a bank only M5 and M6 are free and the crossbar needs 400 to
550 horizontal wires.

Routing layers are M1 to M5 in a lane, M1 to M6 in the buffer and M1 to M7 at the top. M8 and M9 carry power.

Power
-----

M1 and M2 carry the rails. A partition's supply pins are stripes on its top routing layer, so the top joins them one
layer up. Lanes have straps and supply pins on M5, which the top's M6 straps over each lane connect to. The buffer
has straps on M5 and M6 with supply pins on M6, joined by the top's M7 straps. The top has M6 and M7 straps and an
M8 and M9 mesh that carries power alone. The 3% static drop a rail is shared as 2.5% for the top grid and 0.5%
inside each partition, since the drops add.

The top takes its supply only at the package's bumps over the die. We assume micro-bumps with 16 um pads, each
rail's bumps on a 50 um grid and the VSS grid offset from the VDD grid by 25 um in x and y, so that neighbouring
bumps of the two rails stand about 35 um apart. That gives 18 bumps a rail on the die, with the two grids placed
symmetrically about its centre. The sign-off configuration feeds each rail at points of its M9 straps under each
of its pads. Each bank is counted at 4 mW and each context SRAM at 3 mW on top of
its Liberty power.

Partition supply pins and the straps over them
    The buffer draws 52.4 mW in the workload at TT, the banks' allowances included, which is 74.9 mA a rail at
    0.7 V over its 185.33 x 69.66 um core, about 4 W/mm2 and twice the die's mean. A lane draws 11.0 mW, 15.7 mA
    a rail, at 1.6 W/mm2. Each partition's current leaves it through its supply pins and enters the top's straps
    where they cross the pins.

    The pins and straps are sized for a current that enters a pin at one point, as where the crossbar in the
    buffer's middle draws for a whole row, and as the sign-off analysis loads a hardened block at the middle of
    each of its pin stripes. With a pin of width w every p for each rail, across a core of extent H, a stripe
    carries I p / H. A point that lies a from the nearest strap of its rail and s - a from the next, with straps
    every s, sees Rs a (s - a) / (s w) along the pin, so the pin's share of the drop is

    ``V = I Rs p a (s - a) / (H w s)``

    with Rs = 0.38 ohm a square on M6 and 0.463 on M5. The straps' pitch keeps that share at the partition's
    middle within 0.5%, and the rails' straps are mirror images about the middle, so that both rails see the same
    grid and no strap stands where the analysis loads the partition. The top's core grid of M7 straps, a pair
    every 10.8 um, also crosses the buffer, with its VDD strap 0.644 um and its VSS strap 1.284 um west of the
    middle; its pitch and offset keep the row channels as they were routed before.

    ==============================  ===================  ===================  ===========================
    item                            buffer               lane                 reason
    ==============================  ===================  ===================  ===========================
    supply pins                     M6, 0.288 um         M5, 0.12 um          the partition's top layer
    pin pitch a rail                5.4 um               5.4 um               20 rows, the inner straps
    top straps over the partition   M7, 0.544 um         M6, 0.288 um         one layer up
    strap pitch a rail              2.432 um             8.64 um              pin share within 0.5%
    nearest straps to the middle    0.608 and 1.824 um   2.16 and 6.48 um     the same for both rails
    pin share at the middle         3.5 mV (0.50%)       3.3 mV (0.47%)
    pin share midway between        4.7 mV (0.67%)       4.4 mV (0.63%)
    ==============================  ===================  ===================  ===========================

    The share falls with the pins' width as with the straps' pitch, and the buffer keeps its pins, since M6 is
    also its crossbar's horizontal layer. With 0.544 um pins, the widest in M6's width table, its global route
    kept one gcell edge over capacity, and with 0.416 um its clock tree stage ran out of hold buffers. The top's
    M7 over the buffer carries few signals, so the straps there take the difference at 45% of its tracks. Before
    this sizing the pins gave 1.25% (VSS) and 0.62% (VDD) at the buffer's middle and 0.69% and 0.75% at a lane's,
    the rails differing by where their straps fell.

    The formula leaves out the straps themselves and the vias up to M8, which the analysis adds, so the top's
    figure is the run's. Spread evenly over the core, as in most of the silicon, the same current drops only
    J p s^2 Rs / (8 w) along a pin, 0.03 mV in the buffer and 0.5 mV in a lane, so the sizing serves a local
    concentration of current, such as the crossbar's, and the analysis that assumes one.

Sizes and margins
-----------------

The figures below were derived at the first synthesis and the first layouts of each level (records in ``runs/``).

Throughput
    A lane takes 32,807 cycles a tile: 32,768 for the decisions, 26 from the encoder's start to its first pixel
    and about 11 for the flush, the end marker and the trailer. The decoder side needs 32,793 and is hidden
    behind the encoder. Four lanes give 8,202 cycles a tile, 98 cycles (1.2%) inside the goal of 8,300.

Bank latency
    Six register stages from the lane's request register to its data register, against a limit of 8. Two stages
    are left for the layout. The farthest bank is reached across a plain top channel of at most 8 um.

Buffers and credits
    The lane's receive buffer and the merger's lane FIFO hold 8 beats each, which covers the credit round trip of
    the farthest lane placement (one middle-row stage each way). The dispatcher's lane FIFO holds 12 beats: a burst
    of 8 plus the 3 beats of the previous burst that may still be in the skid buffer and the FIFO when the source
    looks at ``s_axis_lane_ready``, and one spare.

Port budgets
    706 ps of input and output delay at a partition port (60% of 1,176 ps, rounded up to the whole picosecond),
    6 ns in mode shift, and a minimum output delay of -40 ps, which covers 20 ps of skew between partitions with
    20 ps to spare.

Outlines
    Each partition's core is its cell area (flops at the scan flop's area, mapped logic, port buffers, 4% for
    repair, five hold buffers on each SRAM input, one tree buffer for ten flops, taps) plus its macros, over 0.56.

    ============  ==========  ============  =================  ====================
    level         cell area   macro area    core               die
    ============  ==========  ============  =================  ====================
    rot_lane      2,710 um2   795 um2       159.84 x 39.42 um  162.00 x 41.58 um
    rot_buffer    1,561 um2   5,618 um2     185.33 x 69.66 um  187.49 x 71.82 um
    rot_top       n/a         partitions    331.99 x 165.78    331.99 x 166.00 um
    ============  ==========  ============  =================  ====================

    The top is two lanes wide with a 7.992 um channel between them, the largest whole number of sites under 8 um,
    and exactly twice as wide as it is tall. That leaves 5.40 um channels above and below the buffer.

Cells
    At the first synthesis, before scan, tree and repair: 13,872 cells a lane, 6,774 in the buffer and 11,954 in
    the top's own logic, 74,216 in all against the plan's 111,000. ``TILE_W`` stays at 128, the widest allowed,
    which is the nearest to the planned 20,000 cells a lane.

1 GHz speed grade
-----------------

Release 1.2 builds the same design again for a 1.000 ns core clock. Function, bench, memories, outlines, pins and
cell caps are release 1.1's, and the top is built from the RTL with the engine status change from its synthesis
on. The grade's levels are ``rot_lane_1ghz``, ``rot_buffer_1ghz`` and ``rot_top_1ghz``, with build folders of their
own, and the modules keep their names. Release 1.1 is built and signed off beside it, unchanged.

Clocks and ports
    ``core_clk`` runs at 1.000 ns in mode ``func`` and 10 ns in mode ``shift``, with the same uncertainty and
    derates as at 850 MHz. The stream and ring ports keep their delays (470 ps in and out on ``s_axis``, 650 ps on
    ``m_axis``, 4.0 and 5.0 ns on the ring), since the neighbours' logic and wires set them. The top's scan ports
    get half the period, 500 ps, in mode ``func``. The crossing and reset bounds follow the core period (1,000 ps).

Throughput
    A tile still takes 8,202 cycles, so the grade gives a tile every 8.2 us against 9.6 us at 850 MHz.

Partition budgets
    The 40/20/40 split stays, so a partition port carries 600 ps of input and output delay at 1.000 ns, 6 ns in
    mode ``shift``, and a minimum output delay of -40 ps. At 850 MHz the worst stage between a lane and the buffer
    left over 400 ps in flat timing, and the split does not bind at 1 GHz either: the lanes and the buffer meet
    their 400 ps inside, and every lane-to-buffer stage has at least 497 ps of setup slack in the grade's flat timing.
    The budgets hold in all four lane placements for the same reason as at 850 MHz.

Outline and utilization
    The die, core, rows, pins and macros of every level are release 1.1's. The partitions' settings pin the
    released core, since the outline that the flow would derive from the grade's netlist at 56% lies at a rounding
    edge: 0.06% more area makes the lane one row pair taller and shrinks the top's south row channel from 5.40 to
    3.78 um. What threshold voltage changes, sizing and hold repair add at 1 GHz may fill a partition up to 58%,
    with the tree and hold allowances counted as for release 1.1. The die is the same, so the die cost is too. The
    bound gives those additions 2 points, where release 1.0's repair added 1.3 points to the lane between
    placement (55.1% with allowances) and routing (56.4%). The floorplan check holds the grade to 58% and release
    1.1 to 56% +- 1.

Timing views
    The top times a partition by its views, which are written from the router's own extraction, so the top's
    minimum-period check at a partition's clock pin reads the router's worst internal path and not the
    partition's sign-off. At release 1.1 the lane's router read +54.1 ps and its sign-off +67.3 ps, and the top's
    check at ``u_lane0/clk`` read +54.0 ps. A partition is therefore routed until the router's setup slack at SS,
    with which its views are written, is at least +20 ps, the setup margin that repair aims at. At release 1.1
    that slack was +54.1 ps in the lane and +58.4 ps in the buffer. In the grade it is +48.3 ps and +106.8 ps.

Scan enable in the partitions
    The partitions' flow constraints give paths from ``scan_en`` four core periods, as the top's do, so that repair
    no longer builds trees of 2,000 to 4,500 sinks for a functional-period target that sign-off never times. Four
    periods less the 600 ps input delay leave 3.4 ns inside a partition, within the 4 ns that the shift mode's
    6 ns budget leaves. The exception rests on ``scan_en`` reaching only scan enable pins, which
    ``make check-scan-enable`` proves on every netlist.

Clocks at the top
    At 1 GHz the stream ports' paths lost to the tree on both checks: the output registers behind ``m_axis_tready``
    saw the clock 29 ps before the top's mean at SS and 17 ps after it at FF. The registers on each edge's stream
    ports therefore hang on a clock branch of their own (one for the west edge, one for the east), which the
    balance holds to the top's mean at SS and FF like a partition's branch, before and after routing. The status
    registers that sample the stream ports sit in the dispatcher's and the merger's regions at the pins. The top
    keeps the partitions' hold margin of 12 ps, since the stream inputs' hold padding lies on the trunk ahead of
    all their loads. A timing ECO on the routed and balanced database removes the tree buffers that the branches
    left without loads and repairs the last setup misses on the extracted wires.

Spare cells
-----------

Release 1.3 gives every level of the 1 GHz grade islands of spare cells, so that a later fix can be made in the
metal and via layers alone. Release 1.1 has none. An island holds one mix of RVT cells with its own tie cells:

=============  =====  ===============================================================
cell           count  use
=============  =====  ===============================================================
NAND2x1        2      logic
NOR2x1         2      logic
AOI22x1        1      logic, a 2:1 multiplexer with an inverter
OAI22x1        1      logic
XOR2x1         1      logic, parity and compare
INVx2          2      logic and polarity
BUFx4f         1      drive over a long connection
BUFx2          1      hold repair of a change
SDFHx1         2      state, the flow's scan flop, so that a used spare can join a chain
TIEHIx1        1      ties the NAND2 and OAI22 inputs
TIELOx1        1      ties every other input, the flops' D, SI and SE included
ICGx1          1      in every fourth island (islands 0, 4, 8 and so on)
=============  =====  ===============================================================

An island is 15 cells and 1.94 um2, or 16 cells and 2.20 um2 with the clock gate. Each spare input is tied within
its island, so no tie net leaves it, and every output is open. With NAND and OAI inputs high and all others low,
every output rests at a known level. The spare flops are ordinary sinks of the tree of their region's clock
(``ring_clk`` in the top's ring node region, the core clock elsewhere), so that a fix that uses one changes no
clock net. Their D, SI and SE are tied low, they stay off the scan chains while unused, and the scan trace lists
them. The combinational spares, the tie cells and the tie nets are don't-touch. The flops are not, because the tree
builder stops at a don't-touch sink.

The placement stage creates the islands after global placement and design repair, since the tie fanout repair
would otherwise give every spare input a tie cell of its own. Each island starts in two rows centred on its grid
point, is legalized with the rest of the cells and is then fixed. An island whose point lies in one of the top's
exclusive regions joins that region's group first, or the legalizer would push it out into the row channels. No
later stage moves, resizes or removes a fixed or don't-touch cell, the top's timing ECO included.

Reach
    Every logic cell must lie within 30 um (Manhattan, centre to island centre) of an island. The grid of each
    level follows from its free rows. The lane has rows over its whole width below the context SRAMs and between
    them above, so two rows of ten islands (y = 8 and 30 um) leave at most 8 um across and 11 um up or down to the
    nearest one. The buffer's cells lie in the bands south and north of the banks and in the column between the
    bank groups: five islands in each band, one of them at the column, and one in the column's middle. At the top
    the dispatch and merger regions are 71 um wide, and the row channels and the die-edge strips beside the
    regions hold half of the top's 31,000 cells (3,500 of them in the strips), so the grid needs 26 islands: seven in the north channel, six in the south
    channel, one in the ring node region, and six in each of the two regions (columns 27 um apart, rows at y = 70
    and 96 um, halfway between the channels).

The south band
    The south row channel between x = 60 and 160 um stays free of islands, since its gcells are the top's most
    crowded. Its cells have a reach of 50 um to the islands at its ends, in the ring node region's south-east
    corner and at x = 161 um in the channel. A BUFx4f spare driving 49 um of wire to a flop's D pin takes 52.4 ps
    at SS (44.8 ps in the buffer, 7.6 ps in the wire), against 44.9 ps over 33 um, so the longer reach costs a
    connection about 8 ps (timed on the grade lane's routed database, release 1.3 record).

Size
    The count is about 2% of each level's synthesized cells. The 58% bound of the partitions counts the spares.

    ================  =======  ======  ========  =====================  ======================
    level             islands  cells   area      share of synth. cells  worst reach
    ================  =======  ======  ========  =====================  ======================
    rot_lane_1ghz     20       305     40.1 um2  2.2% of 13,945         17.4 um
    rot_buffer_1ghz   11       168     22.1 um2  2.5% of 6,715          26.2 um
    rot_top_1ghz      26       397     52.3 um2  3.3% of 12,185         27.8 um, band 49.5 um
    ================  =======  ======  ========  =====================  ======================

    The worst reach is that of the routed layouts in the release 1.3 record. The top's count is above 2% because
    its cells are spread over the two row channels and the die-edge strips beside the regions as well as the
    regions. The spares add 0.6 point to the lane (56.1% placed with allowances) and 0.2 point to the buffer
    (56.1%).
