Design review
=============

The plan was reviewed before design work by working concrete cases through it: ordinary operation, limits with
errors and mode changes, and the budgets. Each row below is a fault that a case showed, with the fix taken into
the plan and the test or run that covers it. A second reading of the plan against the requirements added rows
S1 to S5. Row S7 is a review of the power plan's change for the 2.5% and 0.5% split, which tried to break it.
Rows E1 onward review the release 1.1 engine status change by working cases through it. Rows G1 to G5 review the
1 GHz speed grade of release 1.2, rows H1 to H5 the spare cells and the south row channel of release 1.3, and
rows J1 and J2 the core request across resets and the timing of ``scan_en`` at sign-off.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The DMA sends whole packets in lane order. Lane 0's FIFO fills at one beat per 256 cycles, the shared
       ``s_axis_tready`` falls for all lanes, and lane 1's header waits about 28,700 cycles. The engine gives one
       tile per 28,700 cycles instead of 8,300.
     - high
     - Registered per-lane credit outputs ``s_axis_lane_ready[3:0]``. The source starts a burst of at most eight
       beats for a lane only while its bit is high, and the lane's FIFO holds a burst beyond all beats in flight.
     - bench run ``workload`` (credit-honouring source, whole-packet bursts, mixed coded sizes), which prints
       ``FIGURE tile_interval_cycles`` and ``FIGURE tile_pixels``
   * - R2
     - Contexts leak between tiles. A tile ending on white leaves context 0 at a nonzero index in the bypass, and
       the next tile reads it. A byte-masked first write marks a whole word valid, so a later read of a neighbour
       context in that word returns the previous tile's state. A first write and a read of another byte of the
       same word on one edge return the old word with the valid bit already set.
     - high
     - Word-granular bypass merged by byte mask, valid flops sampled at the read edge, the first write to an
       invalid word writes the whole word with the other bytes zero, bypass cleared at tile start.
     - bench run ``back2back`` (white-ending tile, then the context pair 0x2A8 and 0x2A9, bit for bit against the
       model) and the context RAM's assertion against a shadow of the last written state
   * - R3
     - Valid and ready across registered partition ports lose up to seven beats when a lane drops ready, and a
       level ``alloc_req`` seen four cycles late takes up to four banks a tile, so two lanes hold all eight.
     - high
     - Credits on both stream interfaces (one pulse a beat) with receive buffers for the farthest round trip;
       ``alloc_req`` a one-cycle pulse answered by exactly one grant; at most two banks a lane.
     - bench run ``backpressure`` (random ``m_axis_tready``, beat by beat), the pool's assertion of one grant a
       request, and the check in every run that all eight banks are free at the end
   * - R4
     - At FF each partition closes hold against its own mean clock arrival with a minimum port delay of 0. Flat,
       the margin shrinks by the skew between partitions, and 20 ps of skew fails up to 95 lane-to-buffer bits.
     - high
     - Partition outputs held 40 ps past their mean clock arrival (minimum output delay of -40 ps), inputs at 0,
       and the top keeps the partitions' mean arrivals within 20 ps at SS and FF.
     - partition constraints; flat timing at FF across both levels, min paths through every lane-buffer port in
       all four placements (first full pass)
   * - R5
     - Configuration held in ring-domain registers changes under running lanes when the ring alone is reset. After
       a core reset the ring still reports the core as running for up to 33 ns, and a read returns cleared counters
       as valid.
     - high
     - Configuration in core-domain registers cleared only by the core reset, loaded by a four-phase request and
       acknowledge with the data held on the ring side; core accesses complete on the acknowledge or time out as
       core in reset; the status synchronizer resets to the in-reset value.
     - bench runs ``ring_reset`` (ring reset mid-tile with invert set) and ``reset_ring_reads`` (ring reads in each
       of the four ring cycles after a core reset), and the crossings report
   * - R6
     - With ``m_axis_tready`` low the encoder's gated registers have no clock, and a core reset never reaches them.
       The first tile after reset carries a stale byte and carry.
     - medium
     - Every clock gate's enable is ORed with its level's registered reset, and the specified reset length covers
       the deepest reset pipeline.
     - bench run ``core_reset`` (core reset with ``m_axis_tready`` low, first tile after it checked) and the
       four-state reset simulation (first full pass)
   * - R7
     - Near the end of a tile the decoder's byte buffer asks for bytes that the packet does not have, so the lane
       waits for ever or takes the next packet's header as code data.
     - medium
     - The decoder ends its code data at the byte count or at TLAST, supplies 0xFF past the end without reading,
       and discards the rest of the packet up to TLAST after its last decision.
     - bench runs ``single`` (one-tile job on each lane, near-blank tile), ``back2back`` and ``malformed``
   * - R8
     - With ``scan_en`` held at either value the flow never sees the shift paths through the clock gates, so no
       scan hop gets hold repair, and an SDFH hop at FF has only 5 to 15 ps of margin.
     - medium
     - The flow times and repairs with ``scan_en`` free; synchronizer stages stay consecutive and never end a
       chain.
     - flow constraints; sign-off hold in mode shift at FF and the scan shift simulation (first full pass)
   * - R9
     - The first outline estimate leaves the lane at 60 to 65% and the buffer at 59 to 61% once scan flops and the
       SRAM hold buffers are counted.
     - medium
     - Outlines derived at the first synthesis from the flop count at scan-flop area, the mapped area of the other
       cells, the SRAM hold buffers and the tree, and the top derived again from them.
     - first synthesis and floorplan runs, with the utilization check
   * - R10
     - In a flat buffer with four banks in a row at each end, only M6 runs horizontally over the inner banks, and
       the crossbar needs 68 to 91% of its tracks before pin access.
     - medium
     - A narrower, taller buffer in the middle row with the banks centred in height, so that routing bands on
       every layer run above and below them.
     - buffer global-route overflow by layer at its first placement, with the congestion map
   * - R11
     - A 1R1W macro with a byte mask has 153 signal pins, which at the kit's pin pitch need 22 um of edge, more than
       the 21.6 um of the kit's 128x64 outline.
     - low
     - The generated context SRAM view is at least 23.5 um tall, and its size is counted in the lane.
     - the SRAM generator, the macros check at sign-off and the lane floorplan
   * - S1
     - A DMA transfer is cut short: the header says 800 bytes but TLAST comes on data beat 60. A decoder that stops
       reading only when the count runs out takes the next packet, header included, as code data, and that tile
       vanishes. With no packet behind it, the lane waits for ever holding a bank.
     - high
     - The code data ends at the byte count or at TLAST, whichever comes first, and 0xFF follows. The trailer
       reports a short or a long packet.
     - bench run ``malformed`` (a short and a long packet, each followed by a good tile) and the model's tests
   * - S2
     - A write to a core register holds the ring node for several ring cycles. A second write arriving meanwhile
       has no way to be refused, and a delayed reply can meet a forwarded word at ``ring_out``. A master that posts
       writes loses them.
     - medium
     - The ring master keeps one access outstanding on the whole ring. The specification states the outcome when
       the rule is broken: the second request is dropped, and a forwarded word leaves before a waiting reply.
     - bench run ``ring``
   * - S3
     - A core reset in mid-packet clears the lane, but a DMA that is not reset resumes with beat 21, which the lane
       reads as a header. The output side likewise takes the next header as data of the open packet.
     - high
     - A core reset abandons every open packet on both streams. The DMA and the head formatter share
       ``core_rst_n``, and the first beat for each destination after it is a header.
     - bench run ``core_reset``, whose source and sink restart at the reset as the specification says
   * - S4
     - The top's IR-drop analysis has no load for the partitions, which are abstracts there. The top passes its
       2.0% with little more than its own cells as load, while the real drop across both levels exceeds 3%.
     - medium
     - The top's sign-off configuration gives each ``rot_lane`` and ``rot_buffer`` instance its power from the
       sustained workload, SRAM allowances included.
     - top sign-off ``ir`` check
   * - S5
     - The direction of the 90 and 270 degree rotations was not defined. If the engine and the page software pick
       different directions, every landscape tile prints turned the wrong way while 0 and 180 degree tests pass.
     - high
     - Rotation codes are defined by coordinates, clockwise (r = 1 gives out(y, x) = in(W-1-x, y)).
     - the model's test of an asymmetric tile against hand-written coordinates, and bench run ``rotations`` with
       that tile on lane 0
   * - S6
     - The top's supply pins are its whole M9 straps, and the sign-off command feeds a net over its pins, so the
       drop along M9 and M8 from the bumps is never seen. Fed at 50 um bumps instead, the routed top of the
       third sign-off run drops 3.99% at the buffer against its 2.0%.
     - high
     - The sign-off configuration feeds each rail at its bumps, by the bump plan in the specification, and the
       M8 and M9 straps are as wide as the kit allows, at the closest pitch. The drop is still over the limit
       (2.59%), and is listed as a miss.
     - top sign-off ``ir`` check
   * - S7
     - The split of the 3% becomes 2.5% for the top grid and 0.5% in each partition. Fed at its bumps, the top
       drops 2.59% (VSS) at the buffer. The analysis loads a block at the middle of each pin stripe, and the
       buffer's 0.288 um M6 pins carry 74.9 mA a rail there to M7 straps 10.8 um apart, whose nearest VSS strap
       lies 1.3 um off and VDD 0.6 um. A first fix (0.544 um pins, M7 every 4.48 um) was tried against the
       change: it left the buffer's crossbar one gcell edge over capacity, the pin formula left out about a third
       of what the analysis adds (straps and vias up to M8), the lanes had the same fault (0.69% and 0.75% pin
       share, rails unequal), the core M7 straps (0.608 um) lay outside M7's width table, and an even spread of
       current gains little from it.
     - medium
     - Pins and straps sized for a current entering a pin at one point, in the specification's power section:
       the buffer keeps its 0.288 um pins (0.416 um ran out of hold buffers at its tree), M7 over the buffer
       every 2.432 um a rail, M6 over each lane every 8.64 um a rail, each rail's straps mirror images about the
       partition's middle, pin share within 0.5% at the middle. Core M7 straps 0.544 um. The top's figure is the
       run's, not the formula's.
     - top sign-off ``ir`` check at both rails, the partitions' own ``ir`` checks, the buffer's global route
   * - E1
     - A bad header on lane 0 without TLAST, its TLAST sent 300 cycles later. The specification's lane control
       item says that the descriptor is queued at once, so the output packet would leave before the TLAST. In the
       RTL the lane queues a bad header's descriptor only when it takes the TLAST beat: in simulation of the
       patched top the TLAST was transferred in cycle 385 and the trailer in 398. The status read the lane in
       flight throughout and idle from two cycles after the trailer.
     - low
     - The status needs no change, since the open flag keeps the lane in flight until the TLAST whichever ends
       first. Taken: the specification's lane control item now says that a bad header's descriptor is queued when
       its TLAST beat has been taken, and the engine status section that this design makes no trailer before
       its TLAST. The interface keeps "can leave", since the status does not rely on the order.
     - bench run ``engine_status`` (a bad header on every lane whose TLAST is held back, window check of every
       read) and the probe of ``make test-assertions-eco`` (the lanes' flags and counts against the bench's count
       in every cycle). The open flag's term in the status cannot be told apart at any port in this design.
   * - E2
     - A long packet on lane 2: a good header with N = 8, two data beats and the TLAST 80,000 cycles later. The
       decoder drains to TLAST before it reports the tile done, so the trailer left in cycle 118,597 against
       the TLAST in 85,778. A trailer before the TLAST does not occur in this RTL.
     - none
     - The open flag holds the lane in flight until the input TLAST, so a trailer that leaves first, as the
       interface allows, is also covered.
     - bench run ``engine_status`` (long packets on lanes 2 and 3 with their tails held back)
   * - E3
     - A core reset in mid-packet on lane 0, with the source still offering beats as the pin falls. Four beats
       were accepted between the pin falling and the engine entering reset. The status counted them and was
       cleared with the dispatcher, which discarded them. A read during the reset was answered after 16 ring
       cycles with status 01, and a read whose request reached the core as it left reset returned 0x0010.
     - none
     - The transfer registers, flags and counts take ``engine_rst_n`` with the dispatcher and the merger, so the
       status and the beats that it counted are cleared at the same edge, and the gates are open in reset.
     - bench run ``engine_status_resets`` (a core reset with packets open and tiles in the decoders)
   * - E4
     - The pin falls in the cycle in which the core's request synchronizer first shows a read of 0x1A. The core
       takes the value two cycles later (0x0002, lane 1 open) and raises its acknowledge, and the engine enters
       reset a cycle after that and clears the acknowledge. The ring node's synchronizer at 100 MHz missed the
       one-cycle acknowledge, and the reply was status 01 after 16 ring cycles. Had it seen it, the reply would
       have been status 00 with the value from before the reset. The interface states neither outcome.
     - low
     - Taken: the interface's core reset row says that a read that the core takes in the last cycles before it
       enters reset may be answered with status 00 and the value before the reset, or with status 01.
     - bench run ``engine_status_resets`` (a read during the core reset, answered with status 01); the case of
       the pin falling exactly as the core takes a read is not driven by the bench
   * - E5
     - The interface says that the first read that the core takes after a core reset returns 0x0010. The source
       may start a packet from the 12th edge after the reset ends, and a read can be taken up to 16 ring cycles
       (about 136 core cycles) after its request. A header transferred in that time sets the lane's bit.
     - low
     - Taken: the interface says that the first read after a core reset returns 0x0010 unless a header has been
       transferred since.
     - bench run ``engine_status_resets`` (a read in the first ring cycle after the core reset ends)
   * - E6
     - A read of 0x1A taken in cycle C meets a header or a trailer of lane 3 in cycle C-2, C-1 or C. In
       simulation a header in C-2 was seen (0x0008) and one in C-1 or C was not (0x0010). The trailer of a packet
       in flight left in C-2 gave 0x0010, and in C-1 or C still 0x0008.
     - none
     - Each transfer passes one register and the flags and counts one more, and the read multiplexer takes the
       flops, so the interface's two cycles hold exactly for both streams.
     - bench run ``engine_status_resets`` (48 reads with a header 0 to 47 core cycles after the request, and 48
       with a trailer and the next header in one cycle), window check; exact at the edge where the core takes the
       read in the probe of ``make test-assertions-eco``
   * - E7
     - A ring reset alone, asserted 1.5 ring cycles after a read of 0x1A entered the ring, while lane 2 had a
       packet open. The read got no reply, as for any word during a ring reset. The next read returned 0x0004,
       and 0x0010 once the packet had ended.
     - none
     - The status is a core-domain register that only the core reset clears. The node's acknowledge
       synchronizer resets to 1, so the next access waits for the core's stale acknowledge to fall.
     - bench run ``engine_status_resets`` (two ring resets with a packet open on every lane, reads in the first
       and the 4th ring cycle after each) and the existing run ``ring_reset``
   * - E8
     - The credit rule broken: 30 beats on lane 1 in one burst, and header-only packets on lane 0 started while
       its bit was low. ``s_axis_tready`` fell for every lane, and the status flops matched the bench's count of
       port transfers in every cycle.
     - none
     - The status counts ``s_axis_tvalid`` and ``s_axis_tready`` at the port, and the dispatcher neither loses
       nor reorders a beat, so the open flag sees each TLAST as the lane does.
     - bench run ``engine_status`` (random burst lengths across the rule) and ``engine_status_full`` (bursts
       started while the lane's bit is low)
   * - E9
     - The 6-bit count against the buffers. The RTL gives 2 beats in the input skid, 12 in the FIFO (its full
       flag stops the head there), and 8 behind the credits (output register, die crossing, the lane's port
       register and receive buffer). The lane holds 6 tiles, since it takes a header only with the decoder idle
       and the tile queue not full, and the encoder stays busy until its trailer is sent. The derivation counts
       10 output beats as 10 packets, though an output packet has at least a header and a trailer, and leaves
       out a trailer that has left the port and is not yet subtracted. The first covers the second. In
       simulation, header-only packets on lane 0 with the output stopped and the rule broken reached a count of
       32. Every trailer follows its header by far more than two cycles and both stream units share the
       status's reset, so the count cannot go below zero.
     - none
     - Six bits count 63, 25 above the bound. The derivation could say that an output packet has at least two
       beats.
     - bench run ``engine_status_full`` (header-only packets with ``m_axis_tready`` low and the credit rule
       broken, past 31 packets on a lane, then drained to 0x0010), the bench's own bound of 38 in every run, and
       the module's count assertions in ``make test-assertions-eco``
   * - E10
     - Idle before a core reset. Trailers of lanes 0 and 2 held in the output register and the skid with
       ``m_axis_tready`` low read 0x0005. A packet whose output is complete before its input ends is E1. The
       request reaches the core at least 3 ring cycles after it enters the ring, so a header sent before the
       source was stopped is seen by a read issued afterwards.
     - none
     - Trailers are counted at the port transfer, not at the merger's FIFO, so the output register and the skid
       count as in flight, and the open flag covers the input side.
     - bench run ``engine_status`` (a read after the engine drains must be 0x0010) and ``engine_status_resets``
       (the lanes go idle one by one as their TLASTs arrive)
   * - E11
     - Power-up with both resets, the stream inputs and ``m_axis_tready`` unknown, and TDATA, TLAST and TDEST
       left unknown after the reset. ``ENGINE_STATUS`` read 0x10 with no unknown bit, and the unknown TDEST held
       in the transfer register was masked by the beat flag.
     - none
     - The transfer registers reset, the gates are open in reset, and TLAST and TDEST are used only with a beat.
     - the four-state reset check on the ECO netlist
   * - E12
     - The patch hangs new logic on port nets: ``s_axis_tvalid`` (through an AND with ``s_axis_tready``),
       ``s_axis_tlast``, ``s_axis_tdest`` and ``m_axis_tready`` (through a three-input AND). These ports have a
       minimum input delay of 0, and release 1.0 needed three hold buffers on ``s_axis_tdest[0]`` to reach
       ``u_dispatch.skid[65]`` with +19.5 ps of hold at FF after the clock tree stage. In the ECO each new sink
       needs hold repair of its own, and any hold buffer or extra load on the shared part of a net adds to the
       setup paths of +32.5 ps (+21.8 ps flat) from ``s_axis_tdest`` into the dispatcher and +74.8 ps
       (+57.4 ps flat) from ``m_axis_tready`` into the output register. A BUFx2 costs about 30 ps at SS, so one
       such buffer on ``s_axis_tdest`` fails flat timing. The specification's "one more flop input and nothing
       else" is not what the patch does.
     - medium
     - Taken as proposed: TDEST and TLAST come from the dispatcher's skid register, ``s_axis_tvalid`` and
       ``m_axis_tready`` go straight into a flop each, and the beat and the trailer are formed after the flops.
       The ECO hangs every new pin on a released net on a tap buffer beside the net's driver, so that hold repair
       works on new nets only.
     - ECO sign-off setup at SS and hold at FF in mode func, and flat timing on the ECO database, with the input
       stream paths compared with release 1.0's; bench run ``engine_status_read_edge``
   * - E13
     - The change adds 33 flops (five transfer registers, and an open flag and a 6-bit count for each lane) and
       four clock gates. The top's chains 18 and 19 are stitched after placement by a walk from west to east over
       all its scan flops, which an ECO with every other cell locked cannot repeat. Unless the ECO stitches the
       new flops they stay out of every chain with their scan inputs tied, and full scan is broken. If it does,
       the integration notes' chain lengths (3,170 and 3,171) change.
     - medium
     - Taken: the ECO splices the new flops, as placed, into the chain whose flop is nearest (all 37, with the
       core request's three, went into chain 19 at one hop beside the merger), and joins their scan enables and
       the gates' test enables to the nearest branch of the ``scan_en`` tree. Chain 19 is 3,208 flops long.
     - scan shift simulation through chains 18 and 19 on the ECO database, ECO sign-off in mode shift
   * - E14
     - Each lane's count sits behind its own clock gate, so the ECO adds four gates and their branches to a
       clock tree that it cannot rebalance. The gated flops then get their clock later than the ungated transfer
       registers that feed them, against the top's +8.6 ps of hold at FF. The counts also sit on single-cycle
       paths across the middle row, from the trailer register at the merger in the east and to the read
       multiplexer beside the ring node in the west, and above the buffer only M7 is free at the top.
     - low
     - Taken: each gate hangs on the existing leaf buffer nearest to it, and the ECO's sign-off times hold across
       it at FF. The counts sit with the output side's flops at the merger, and the single-cycle paths to the read
       multiplexer met timing without an extra stage.
     - ECO sign-off setup at SS and hold at FF in modes func and shift, with the skew of the new sinks
   * - G1
     - The flow derives each partition's outline from its netlist at 56%. The lane sits at a rounding edge: a
       core 0.06% larger is one row pair taller, which shrinks the top's south row channel from 5.40 to 3.78 um.
       The grade's netlist at 1 GHz, with its sizing, threshold voltage changes and hold repair, would move the
       outline and the top's floorplan with it, and the 56% +- 1 check would fail on area that the grade needs.
     - high
     - The grade's settings pin the released core of each partition, so die, core, rows, pins and macros are
       release 1.1's at every level. The specification bounds the grade at 58% (the same die, so the same die
       cost), and the floorplan check holds the grade to it and release 1.1 to 56% +- 1.
     - floorplan check on the grade's placements (lane 55.3%, buffer 56.0%); the sign-off goals on the released
       die areas; the grade's sign-off utilization figures
   * - G2
     - The top times a partition by views written from the router's extraction, so its minimum-period check at a
       partition's clock pin reads the router's timing. At release 1.1 the top's check at ``u_lane0/clk`` read
       +54.0 ps where the lane's own sign-off read +67.3 ps. A partition signed off at +5 ps could fail the top.
     - medium
     - The specification sets the margin: a partition's router setup slack at SS, with which its views are
       written, is at least +20 ps. It was +54.1 and +58.4 ps at release 1.1 and is +48.3 and +106.8 ps in the
       grade.
     - the partitions' routing stage timing reports; the grade top's sign-off (minimum period at every partition
       clock pin)
   * - G3
     - A trial that stops at placement misses what costs the most at 1 GHz: the skew that paths lose after the
       tree, and the stream port paths, which met after the tree and failed by 7 ps only on the routed top.
     - medium
     - The trial ran release 1.1's scripts at 1.000 ns through the clock tree and routing at every level and
       recorded the worst paths by group, the skew each lost, total negative slack and global route overflow.
       The plan came from those paths.
     - the trial's record; ``make timing-groups-LEVEL``
   * - G4
     - The partitions' flow constraints time ``scan_en`` as a functional input at the partition budget, which
       sign-off never applies (held at 0 in mode func, timed at the 10 ns period with its 6 ns budget in mode
       shift). At 1 GHz that target headed the
       buffer's paths after the tree (+3.1 ps) and made repair size trees of 2,000 to 4,500 sinks for it.
     - medium
     - The grade's partition flow constraints give ``scan_en`` four core periods, as the top's do, with the reason
       beside the exception. The proof is that ``scan_en`` reaches only scan enable pins, which a project check
       shows on every netlist and fails on a planted load.
     - ``make check-scan-enable`` and ``check-scan-enable-fault``; the grade's checks; sign-off in mode shift
   * - G5
     - The grade changes scripts that release 1.1 also runs (the top's floorplan, tree, balance and the views'
       naming), so a change meant for the grade can silently change the released layouts. A GDS digest cannot
       show it, since a GDS carries its write time.
     - medium
     - Every grade-only step is switched on by a setting that only the grade's settings hold, and the shared
       scripts' other changes keep release 1.1's operations and their order. Release 1.1 is rebuilt from a clean
       clone, and its DEF, netlist and SPEF digests are compared with the release record,
       and its GDS by a layout XOR.
     - the rebuild comparison in the release 1.2 record
   * - H1
     - The top's unit regions end at x = 71.24 um in the west and start at 260.73 um in the east, and the lane
       channel has no rows. Partition clock drivers, the buffer's clock end buffer, hold buffers and register-file
       flops lie in the row channels between them, about 99 um from the nearest region, so islands in the regions
       alone cannot give a 30 um reach.
     - high
     - The top's grid has islands in both row channels (seven in the north, six in the south) besides those in
       the regions. The south channel's band from x = 60 to 160 um stays free of islands at a stated reach of
       50 um, whose cost at SS the specification gives.
     - the spare check's reach item on the top's placed and routed DEF
   * - H2
     - The flow swaps every flop for its scan twin before placement, so islands created after placement would
       hold plain flops (DFFHQNx1) without SI or SE. A fix that puts function on one leaves an unscanned flop,
       and a metal-only change cannot swap its master.
     - high
     - The spare flops are SDFHx1 with D, SI and SE tied low in their island. A fix that uses one wires SE to the
       nearest ``scan_en`` branch and splices the flop into the nearest chain of its clock.
     - the spare check's mix item; the scan trace, which lists the unused spare flops and fails on a spare whose
       scan enable is not tied (``make check-spare-scan-fault``)
   * - H3
     - The dispatch, merger and ring node regions are exclusive. An island placed in the ring node region would be
       legalized into the south row channel at the west end of its crowded band, and an island could be split so
       that its tie nets leave it.
     - medium
     - An island whose point lies in a region joins that region's group before legalization.
     - the spare check's place item (group and distance from the grid point) and tie item (every input tied
       within the island)
   * - H4
     - Release 1.2's attempt a3-4 left 34 edges over, mostly at the unit regions' north corners and inside them,
       and a3-5 moved them to the die-edge strips. The regions already take 64 of the 71 um west of the buffer
       and the top's cells fill 26.8% of its free area, so more region area does not act where a3-4 overflowed,
       and islands in the regions add to the crowding.
     - medium
     - The fourth attempt is planned band by band from a3-4's congestion map: far stages and end buffers at the
       regions' south ends, no island in a gcell that a3-4 overflowed, and the count expected in each band written
       before each run. The routing stage now keeps its first global route's map beside the map after repair,
       since the records had read places from the second. The best structure gave 6 and 7 edges but leaves slew
       misses on its unrepeated wires, so the adopted top keeps 34 and the row stays open.
     - the routing stage's congestion reports, ``make trial-south-channel`` and the release 1.3 record
   * - H5
     - Core-clock spare flops in the ring node region would make a ring-domain fix a crossing or a clock-net
       change. A spare clock gate taken into use adds 25 to 38 ps at FF to its flops' clock, against a lane hold
       margin of about +10 ps, with no delay cell in the island.
     - low
     - The ring node region's spare flops are clocked by ``ring_clk``. Every island has a BUFx2 for the hold
       repair of a change, and the integration notes state the clock gate's cost.
     - the spare check's tie and clock item; the spare lists in the hand-off and the clock gate's cost in the
       integration notes
   * - J1
     - A CTRL write enters the ring while the core is in reset. The node raises its request, gets no acknowledge
       and answers status 01 at ring cycle 18, but the core leaves reset 13 to 15 ring cycles after the write,
       sees the request high and performs it. At power-up the node's request keeps its power-up state until the
       5th ring edge after its pin is first sampled low, which can be a ring cycle after both pins rise together,
       and a core that leaves reset first takes it, so CTRL can read 0x0005 after power-up.
     - high
     - The core registers take a request only after seeing it low since the core's reset ended, where the
       synchronizer's reset value is no sample. A request raised during the core reset is answered with status
       01 and never performed, and the node's power-up state is never taken.
     - ``make test-core-request``, and ``make test-core-request-unmended``, which fails the copy without the
       arming at releases of 13.5, 14 and 14.5 ring cycles and from a power-up state of a CTRL write
   * - J2
     - Every mode ``shift`` held ``scan_en`` at 1 by case analysis, so no sign-off run timed the tree from the
       ``scan_en`` pin to the scan enable and clock gate test enable pins, and the scan ports' shift budgets
       passed for ``scan_en`` untimed. The only timing of that tree was the flow's, under four core periods.
     - medium
     - Mode ``shift`` leaves ``scan_en`` free, so sign-off times it at the 10 ns period against the 6 ns budget
       of a partition's ports and the 5 ns of the top's, with the functional paths beside the shift paths.
     - sign-off in mode ``shift`` at every level of both grades; flat timing in mode ``shift``
