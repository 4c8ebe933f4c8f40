Maoming-ROT integration notes
=============================

Maoming-ROT reaches the chip as one hardened block, ``rot_top``, in ASAP7 for 850 MHz at the slow corner. It holds
four ``rot_lane`` partitions and one ``rot_buffer`` partition, each hardened on its own and placed in the top as a
macro. What the block does at its ports is in the interface document, and how it is built in the
specification.

``make handoff`` gathers the hand-off views (GDS, LEF, Liberty, netlist, SPEF and SDC) into ``build/handoff/``
and lists them in its manifest. From release 1.1 (commit e020d25) the top handed off is ``rot_top_engine_status``:
release 1.0's routed top with the ``ENGINE_STATUS`` register added as a functional ECO, signed off by its own
configuration. Its module, ports, pins, outline and partitions are release 1.0's. The partitions' views are release
1.0's, unchanged. The figures of release 1.0 (the release build at a635f81) stand in the two tables of the section
Sign-off figures, and the top's figures of release 1.1 in its subsection Release 1.1 top.

The 1 GHz grade is handed off by the same rules into ``build/handoff_1ghz/``, with a manifest of its own
(``make handoff-1ghz`` builds it alone). Its top is ``rot_top_1ghz`` itself, not an ECO. Its files are named by
level (``rot_lane_1ghz``, ``rot_buffer_1ghz`` and ``rot_top_1ghz``), and the modules inside keep the names
``rot_lane``, ``rot_buffer`` and ``rot_top``.

Outlines and pins
-----------------

All sizes are in um. The top's rows start at its origin and stop at the last whole row pair, 0.216 um under the
die's north edge. A partition's core sits 1.08 um inside its die.

============  ===================  ===================  ==============  ===============  ===============
level         die                  core                 routing layers  signal pins      supply pins
============  ===================  ===================  ==============  ===============  ===============
rot_top       331.992 x 165.996    331.992 x 165.780    M1 to M7        M4, M5, M7       M9
rot_lane      162.000 x 41.580     159.840 x 39.420     M1 to M5        M5               M5
rot_buffer    187.488 x 71.820     185.328 x 69.660     M1 to M6        M5               M6
============  ===================  ===================  ==============  ===============  ===============

M8 and M9 carry the block's power mesh alone, 2 um straps of each rail every 6 um over the whole die, so the
chip should plan none of its own wires over the block on them.

rot_top pins
~~~~~~~~~~~~

Positions run along the edge, from the die's south-west corner. Every signal pin is 0.24 um long, normal to the
edge.

==========================================  =====  =====  =========  =====================  ====
ports                                       edge   layer  pitch      position               pins
==========================================  =====  =====  =========  =====================  ====
``s_axis_*``, ``s_axis_lane_ready``         west   M4     0.768      y 55.308 to 110.604    73
``m_axis_*``                                east   M4     0.768      y 56.844 to 109.068    69
``ring_*``, ``core_clk``, ``core_rst_n``    south  M5     0.096      x 162.684 to 169.308   70
scan chains 0 to 3 and 8 to 11              south  M7     0.192      x 79.504 to 82.384     16
``scan_en``, scan chains 16 to 20           south  M7     0.192      x 165.776 to 167.696   11
scan chains 4 to 7 and 12 to 15             south  M7     0.192      x 249.552 to 253.712   16
==========================================  =====  =====  =========  =====================  ====

The ring, clock and reset pins take every second M5 track, since they rise through the 7.992 um channel between
lanes 2 and 3. The chip's wires to them should arrive on M5 or from above, straight into the channel. Each scan
group sits under the lane channel or under the middle of the lower lanes, where the partitions' own scan pins lie.

Partitions
~~~~~~~~~~

The lanes sit in the corners and the buffer in the middle row, each lane's bank port facing the buffer's port of
that lane.

==========  ===========  ==========  ====================  ====================
instance    corner       placement   origin                bank port faces
==========  ===========  ==========  ====================  ====================
u_lane0     north-west   R0          (0, 124.200)          south
u_lane1     north-east   MY          (169.992, 124.200)    south
u_lane2     south-west   MX          (0, 0)                north
u_lane3     south-east   R180        (169.992, 0)          north
u_buffer    centre       R0          (72.240, 46.980)      north and south
==========  ===========  ==========  ====================  ====================

In its own R0 frame every lane pin is on the south edge, on M5 at a 0.192 um pitch:

================================================  ======================  ====
ports                                             x                       pins
================================================  ======================  ====
``rst_n``, stream in and out, ``cfg_invert``,     2.124 to 30.540         138
``stat_*``
``clk``, ``scan_*``                               80.172 to 81.900        10
bank pool, write and read port (``alloc_*`` to    126.252 to 160.044      164
``bd_*``)
================================================  ======================  ====

The buffer's pins are all on M5 at a 0.192 um pitch. The ports of lanes 0 and 1 are on its north edge and those of
lanes 2 and 3 on its south edge, each in the lane's pin order mirrored for the east lanes:

=============================================  =====  ======================  ====
ports                                          edge   x                       pins
=============================================  =====  ======================  ====
``l0_*`` (north), ``l2_*`` (south)             both   53.916 to 87.660        164
``clk``, ``rst_n``, ``scan_en``                north  93.612 to 93.996        3
``scan_in``, ``scan_out``, ``stat_free``       south  92.700 to 95.340        12
``l1_*`` (north), ``l3_*`` (south)             both   99.756 to 133.548       164
=============================================  =====  ======================  ====

Supply and IR drop
------------------

Each partition's supply pins are stripes on its top routing layer, which the top joins one layer up, and the
top's own supply pins are its M9 straps. The specification derives the straps and pitches in section Power.

==========  ==========  ============================  ======================================
level       layer       stripes a rail                width and pitch
==========  ==========  ============================  ======================================
rot_top     M9          55, vertical, full height     2.0 um, every 6.0 um a rail
rot_lane    M5          30, vertical                  0.12 um, every 5.4 um a rail
rot_buffer  M6          13, horizontal                0.288 um, every 5.4 um a rail
==========  ==========  ============================  ======================================

The block takes its supply only at bumps over the die. The sign-off analysis assumes 16 um pads, each rail on a
50 um grid, and feeds each rail at the M9 straps under its pads. The bump centres are:

====  =====  ====================================================  =======================
rail  bumps  x                                                     y
====  =====  ====================================================  =======================
VDD   18     53.496, 103.496, 153.496, 203.496, 253.496, 303.496   20.498, 70.498, 120.498
VSS   18     28.496, 78.496, 128.496, 178.496, 228.496, 278.496    45.498, 95.498, 145.498
====  =====  ====================================================  =======================

A package with fewer bumps, or bumps elsewhere, moves the top's drop. The feed points in the top's sign-off
configuration are written from the routed top for this plan, so another plan needs them written again and the
top's ``ir`` check run again.

The 3% static drop a rail is shared out between the levels, because their drops add:

==================  ==========  ===========  =====================================================
part                limit       at 0.7 V     judged with
==================  ==========  ===========  =====================================================
top grid            2.5%        17.5 mV      ideal supplies at the bump feed points
each partition      0.5%        3.5 mV       ideal supplies over the partition's own supply pins
one rail in all     3.0%        21.0 mV      the sum of the two above
==================  ==========  ===========  =====================================================

The top's analysis loads every lane and the buffer with the power of its own workload run at TT. The drop in the
package and the bumps themselves is the chip's, outside the 3%.

Clocks
------

``core_clk`` and ``ring_clk`` are asynchronous. Their periods, uncertainties and derates are in the specification,
section Clocks, resets and modes. Both pins are on the south edge and were driven in sign-off by a
``BUFx2_ASAP7_75t_R``.

The top builds its own tree for its registers from ``core_clk``. Each partition's ``clk`` pin is fed by a branch of
its own from the port: a driver beside the port and a buffer beside the pin, so that no branch loads another or
the top's tree. A partition's arrival is the arrival at its pin plus its own tree's mean insertion, as written
with its timing views. The top keeps the mean register arrivals of the five partitions, of its own registers and
of its stream port registers within 20 ps of each other at SS and at FF, which the partitions' 40 ps output hold
needs (the design review, row R4). The branches aim midway between the top's registers and its port registers:

- After the tree is built, an early partition takes delay buffers ahead of its pin, one at a time, until it lies
  within 8 ps of the top at SS, or within half a delay buffer's delay where that is more. Where a partition is
  later than that, the top's own tree takes delay buffers at its root instead.
- After routing, on extracted wires, each branch gives up its delay buffers or takes up to three more, whichever
  lies nearest the top at both corners. A branch that keeps its buffers has their threshold voltage chosen for the
  same aim.
- The branches and delay buffers are kept from later repair.

The rule is the block's own, and the chip need not repeat it. Two things must hold outside:

- The top's port delays count from the mean register arrival of each clock inside the block, not from its pin.
  The chip's tree must bring ``core_clk`` to the page DMA and the head formatter, and ``ring_clk`` to the ring's
  neighbours, at the block's mean arrival (the insertion delays in the section Sign-off figures), or the chip
  must shift the budgets by the difference.
- A team that uses a partition in another parent must feed its ``clk`` by a branch of its own and keep the 20 ps
  rule at SS and FF, including its own port registers.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are asynchronous at the pins and synchronized inside, each in its own domain.
Only the wire to the first synchronizer stage is timed (at most 1.176 ns), so the chip's reset tree needs no
relation to either clock. Since every register resets synchronously, each reset must be held with its clock
running for the length that the interface gives, section Resets.

At power-up both resets are asserted together, and ``core_rst_n`` is released no earlier than ``ring_rst_n``.
The ring node's request to the core registers is undefined until the ring reset has acted, and the node's reset
synchronizer lets that happen up to a ring cycle after a ring reset of minimum length has ended, so the order
alone does not keep a running core from seeing it. The core registers therefore take a request only after they
have seen it low since the core's own reset ended. The node's power-up state is never taken as an access, and a
request that the node raised while the core was in reset is answered with status 01 and never performed, even
when the core leaves reset before the node's time-out. The ring master may have to send such a write again.

Later, either domain may be reset alone:

- ``core_rst_n`` alone clears every core register, lane, bank and FIFO and abandons every open packet on both
  streams, while the ring keeps answering. The page DMA and the head formatter must be reset by the same
  ``core_rst_n``, and the ring master must accept a reply of status 01 (core in reset) to a core register, which
  means that the access was not performed.
- ``ring_rst_n`` alone clears the ring node alone. Configuration and the tiles in flight are kept.

The timing of each case, and the first transfer after it, are in the interface, section Resets.

Port budgets
------------

The top's port delays are counted from the mean clock arrival of its registers. Inputs were driven by a
``BUFx2_ASAP7_75t_R`` and outputs loaded with 5 fF in sign-off.

===============================================  ========  ====================  ===============  ===============
ports                                            clock     input delay           output delay     modes
===============================================  ========  ====================  ===============  ===============
``s_axis_*``, ``s_axis_lane_ready``              core_clk  470 ps, min 0         470 ps, min 0    func and shift
``m_axis_*``                                     core_clk  650 ps, min 0         650 ps, min 0    func and shift
``ring_in_*``, ``ring_out_*``                    ring_clk  4.0 ns, min 0         5.0 ns, min 0    func and shift
``scan_en``, ``scan_in`` and ``scan_out`` 0-19   core_clk  588 ps, min 0         588 ps, min 0    func
``scan_in`` and ``scan_out`` 20                  ring_clk  5.0 ns, min 0         5.0 ns, min 0    func
every ``scan_*``                                 both      5.0 ns, min 0         5.0 ns, min 0    shift
``core_rst_n``, ``ring_rst_n``                   none      0, at most 1.176 ns   n/a              func and shift
===============================================  ========  ====================  ===============  ===============

The input stream leaves the least margin. Its path from ``s_axis_tdest`` into the dispatcher is the top's worst
setup path, both in the top's sign-off and in flat timing, so the page DMA must meet the 470 ps as given.

Inside the top, the period is split 40/20/40 between the launching partition, the top's channel and the capturing
partition, as the specification derives in section Partition interfaces. Every partition port is constrained
alike against its partition's mean clock arrival:

======  ==========================  ==================  ==================  ======================
mode    period                      input delay         output delay        driver, load
======  ==========================  ==================  ==================  ======================
func    1.176 ns                    706 ps, min 0       706 ps, min -40 ps  BUFx2_ASAP7_75t_R, 5 fF
shift   10 ns                       6.0 ns, min 0       6.0 ns, min -40 ps  BUFx2_ASAP7_75t_R, 5 fF
======  ==========================  ==================  ==================  ======================

The -40 ps is the hold that every partition output keeps past its mean clock arrival at FF. It covers the 20 ps
that the top allows between partitions with 20 ps to spare. The lane's budgets hold in all four placements without
change, since a mirrored placement changes no path inside the lane. The top's channel between a lane and the
buffer carries wire and repeaters alone. Flat timing across both levels checks each lane in its own placement, and
its figures are in the second table of the section Sign-off figures.

Scan and test
-------------

Every flop is a scan flop, and every chain holds the flops of one clock domain. The top's ``scan_in`` and
``scan_out`` bits 0 to 17 carry the partitions' chains:

===========  ======  ===============  ==========  =========================
level        chains  top scan bits    clock       flops a chain
===========  ======  ===============  ==========  =========================
rot_lane     4       4n to 4n+3       core_clk    1,118
rot_buffer   2       16, 17           core_clk    966 and 967
rot_top      2       18, 19           core_clk    3,170 and 3,208 (3,171 in release 1.0)
rot_top      1       20               ring_clk    132
===========  ======  ===============  ==========  =========================

The lengths are the register counts of the release build at a635f81 (4,472 a lane, 1,933 in the buffer,
6,473 in the top's own logic) shared out between the chains. The ECO puts its 37 new flops into chain 19 at one
link beside the merger, where they were placed. Synchronizer stages stay consecutive in a chain
and never end one.

In the shift mode both clocks run at 10 ns. In the functional mode ``scan_en`` is held at 0, which the sign-off's
case analysis assumes, so the chip must hold it low in functional operation. It drives every flop's scan enable
and every clock gate's test enable, at the top through a buffer tree of its own. Sign-off times it in mode
``shift`` alone, from the top's pin with the 5 ns of the scan ports' budget, and from a partition's pin with the
partition's 6 ns. Its worst setup slack at SS there is +3,614.3 ps in the lane and +3,604.8 ps in the buffer
(+3,389.7 and +3,414.6 ps in the 1 GHz grade), and every other shift path and every hold check of the mode pass.
To the scan enables of the ``ring_clk`` registers of chain 20 its bound is the shift period. The tester must therefore change it only
while both clocks run at the 10 ns shift period, and let a whole shift period pass before the next active edge.

Our scan shift simulation shifts a pattern through every chain of one clock with the other clock stopped. It
covers shift alone. Capture, fault coverage and the flop order that a tester needs have not been produced.

Abstracts
---------

Each partition has a placed and a routed set of views. The top was floorplanned and placed with the placed set,
and routed and signed off with the routed set, which is the one to use.

- The LEF is the partition's outline with its pins as above and an obstruction over the whole outline on every
  layer up to its top routing layer (M5 for the lane, M6 for the buffer) and on the implant layers. A parent
  routes over a lane on M6 and above and over the buffer on M7 and above, and joins the supply pins one layer up.
  The placed set has the LEF and the SS view alone.
- The Liberty views are written at SS, TT and FF, one corner a session, since with several corners loaded every
  view took the slow corner's clock to output. Each is written from the routed partition with its extracted
  wires and built tree, against the partition's port budgets with clocks propagated. That SDC has no
  ``set_driving_cell`` and no ``set_load``, because a driver there would be counted into every arc and then again
  by the parent's own driver. The parent gives the ports its own drivers and loads.

What the views leave out:

- Paths between registers inside the partition, which are signed off at the partition's own level. Only the
  arcs at the ports are in the view.
- Crosstalk. The views, like every timing run of the project, carry no SI delay.
- Power. The top's power and drop analysis loads each partition with the power of its own workload run.
- Real views of the SRAMs. Both memories have typical views only, timed with a 10% derate at every corner, so
  every arc through a bank or a context SRAM, and every figure that rests on them (timing through them, power, IR
  drop), is an estimate.

For timing across the levels, the netlists and SPEF of the levels can be linked flat under the top, as
``make flat-timing`` does.

``make handoff`` also compares the views with the routed partitions. At every lane-buffer port of the four lane
placements it takes the worst slack of the top's sign-off run, which times the partitions by their Liberty views,
and that of flat timing on the partitions' netlists and extracted wires, with the top's own nets on the sign-off
extraction in both. The largest differences, flat less the views, in the release build:

======  ====================================  ==================================
corner  setup                                 hold
======  ====================================  ==================================
SS      +8.9 ps (u_lane2 ``alloc_bank``)      -7.1 ps (u_lane0 ``br_rot``)
FF      +3.3 ps (u_lane2 ``br_rot``)          -3.1 ps (u_lane1 ``br_rot``)
======  ====================================  ==================================

So the views read setup up to 8.9 ps worse than flat timing and hold up to 7.1 ps better. Flat timing gives the
lane-buffer ports at least +60.1 ps of hold at FF, so the optimism costs nothing there.

Derates in the views
~~~~~~~~~~~~~~~~~~~~

The views' delays hold no derate. Every clock-to-output arc, output transition and clock tree arc is the routed
partition's delay as extracted, early and late, and views written with the 5% derates at 1 have the same delay
tables. The lane's arc from ``clk`` to ``alloc_req``, for example, reads 369.4 ps late and 349.0 ps early. The
lane's own timing gives 368.8 and 348.9 ps for that path without the derates and 387.2 and 331.4 ps with them.

The views' checks hold the partition's 5% once. The setup and hold constraints at the inputs, the minimum pulse
width and the minimum period at ``clk`` come from the partition timed with its derates. What the derates add to
them at SS, against views written with the derates at 1:

==========  ==================  ==================  ===================  ===============================
partition   setup constraints   hold constraints    minimum pulse width  minimum period
==========  ==================  ==================  ===================  ===============================
rot_lane    10.3 to 21.9 ps     10.9 to 19.4 ps     15.5 to 19.4 ps      55.5 ps (1,122.0 from 1,066.5)
rot_buffer  10.9 to 25.1 ps     11.4 to 23.5 ps     7.2 to 18.3 ps       50.3 ps (1,027.8 from 977.5)
==========  ==================  ==================  ===================  ===============================

At FF the derates add 5.9 to 14.3 ps to the setup and hold constraints. No port path of either partition passes
through an SRAM, so the SRAMs' own 10% derate acts inside the checks alone.

The top times the views as a derate needs. Its SDC derates every cell's delay by 5%, the partition instances
included, and sets no derate on timing checks. The 5% thus reaches the views' delays once and their checks not
again. The minimum-period check at each partition's ``clk`` pin compares the period with the view's minimum
period, which is the partition's worst internal setup path at the time the view was written, on the router's own
extraction with no driver at ``clk``. For the lane that gives 1,122.0 ps and the +54.0 ps of the top's sign-off.
The lane's sign-off finds the same path (``u_dec_ctx.read_valid`` to ``u_decoder.l_ct[2]``) at +67.6 ps, mainly
because its data path is 14.3 ps shorter on the sign-off extraction.

A parent that times the partitions by these views must therefore:

- Derate every partition instance's cell delays by the chip's on-chip variation (0.95 early and 1.05 late for the
  5% of the sign-off), like any other cell. With that derate at 1 on the partitions alone, the top's worst setup
  out of the lanes reads 19.9 ps better at SS and out of the buffer 20.1 ps better, which is optimistic.
- Set no ``-cell_check`` derate on ``rot_lane`` or ``rot_buffer``, whose checks already hold the 5%.
- Leave 10 ps of hold beyond what the views show on every path that starts or ends at a partition port. It
  covers the views' largest hold optimism against flat timing, 7.1 ps at SS and 3.1 ps at FF, which was
  measured at the lane-buffer ports alone.

``scripts/view_derate_check.tcl`` repeats the lane's arcs against its own timing (``VIEW_CHECK=arcs``) and the top
with the partitions' derate as set and at 1 (``VIEW_CHECK=top``), in OpenROAD.

Sign-off figures
----------------

Every figure in the two tables below comes from the whole sign-off run of each level, from flat timing across
the levels, or from our own checks, all on the release build at a635f81. Figures that rest on the SRAMs' typical
views are estimates. Flat timing links the routed netlists and extracted wires of all three levels, each lane in
its own placement.

.. list-table::
   :header-rows: 1
   :widths: 30 16 16 20 18

   * - figure
     - rot_lane
     - rot_buffer
     - rot_top
     - build
   * - sign-off verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
     - release build at a635f81
   * - setup slack, func, SS
     - +67.3 ps
     - +136.8 ps
     - +32.5 ps, ``s_axis_tdest`` into the dispatcher
     - release build at a635f81
   * - hold slack, func and shift, FF
     - +8.9 ps
     - +11.6 ps
     - +8.6 ps
     - release build at a635f81
   * - setup slack, shift, SS, with ``scan_en`` timed
     - +3,614.3 ps, ``scan_en``
     - +3,604.8 ps, ``scan_en``
     - +608.3 ps, the reset pin's bound; ``scan_en`` +4,050.8 ps
     - release 1.4 working build
   * - flat across the levels, setup func SS / hold FF / setup shift SS (estimate)
     - n/a
     - n/a
     - +21.8 / +8.8 / +605.1 ps, worst setup ``s_axis_tdest`` into the dispatcher
     - release build at a635f81
   * - ``core_clk`` mean register arrival from the pin, SS / TT / FF
     - 180.8 / 130.2 / 102.1 ps
     - 182.5 / 129.7 / 100.8 ps
     - 402.2 / 288.1 / 225.6 ps
     - release build at a635f81
   * - ``ring_clk`` mean register arrival from the pin, SS / TT / FF
     - n/a
     - n/a
     - 152.4 / 112.8 / 90.4 ps
     - release build at a635f81
   * - ``clk`` mean register arrival as written with the timing views, SS / TT / FF
     - 161.0 / 117.6 / 93.5 ps
     - 153.7 / 111.9 / 89.0 ps
     - n/a
     - release build at a635f81
   * - port registers off the mean arrival, SS (limit 58.8 ps)
     - 9.4 ps
     - 19.5 ps
     - 23.6 ps (``core_clk``), 2.7 ps (``ring_clk``)
     - release build at a635f81
   * - flat, spread of the partitions' mean arrivals, SS / FF (limit 20 ps)
     - n/a
     - n/a
     - 7.3 / 12.5 ps, and 9.7 / 14.8 ps with the top's registers and port registers
     - release build at a635f81
   * - static drop, VDD / VSS, against 0.5% a partition and 2.5% the top grid (estimate)
     - 0.238% / 0.234%
     - 0.366% / 0.349%
     - 1.869% / 1.640%, at u_buffer
     - release build at a635f81
   * - power in the workload at TT (estimate)
     - 10.99 mW
     - 52.41 mW
     - 99.56 mW, partitions included
     - release build at a635f81
   * - die area
     - 6,735.96 um2
     - 13,465.39 um2
     - 55,109.34 um2
     - release build at a635f81
   * - utilization
     - 56.4%
     - 55.7%
     - n/a
     - release build at a635f81
   * - cells as placed
     - 16,908
     - 10,329
     - 31,018 of its own, 108,979 with every partition instance
     - release build at a635f81
   * - SLVT share of cells (limit 25%)
     - 0.53%
     - 0.15%
     - 2.77% of its own, 1.13% with every partition instance
     - release build at a635f81
   * - wire length
     - 69,767 um
     - 131,282 um
     - 304,117 um
     - release build at a635f81
   * - router violations, DRC beyond a stock block's
     - 0, 0
     - 0, 0
     - 0, 0
     - release build at a635f81
   * - plain channels between partitions (limit 8 um)
     - n/a
     - n/a
     - 7.992 um between the lanes, 5.400 um above and below the buffer
     - release build at a635f81
   * - scan shift simulation of the final netlist
     - pass, 4 chains
     - pass, 2 chains
     - pass, 21 chains with the partitions
     - release build at a635f81
   * - four-state reset simulation in the top's bench
     - pass, with the partitions' netlists
     - pass, with the partitions' netlists
     - pass on the RTL and on the top's netlist
     - release build at a635f81
   * - bank read in the latency bench, every bank to every lane (at most 8, all equal)
     - 6 cycles
     - 6 cycles
     - 6 cycles, all 32 pairs
     - the latency bench in ``make test``
   * - engine throughput in the bench (at most 8,300)
     - 8,202 cycles a tile
     - 8,202 cycles a tile
     - 8,202 cycles a tile
     - release build at a635f81

Each lane in its own placement, from flat timing (estimates). Slack is given for the worst path through the
lane's ports in each direction, and the bank read is counted from the lane's request register to its data
register at its farthest bank.

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 14 14 16

   * - figure
     - u_lane0, R0
     - u_lane1, MY
     - u_lane2, MX
     - u_lane3, R180
     - build
   * - setup slack at SS, lane to buffer / buffer to lane
     - +681.6 / +714.8 ps
     - +638.8 / +708.4 ps
     - +692.8 / +700.1 ps
     - +674.6 / +689.7 ps
     - release build at a635f81
   * - hold slack at FF, lane to buffer / buffer to lane
     - +87.8 / +63.0 ps
     - +98.2 / +60.1 ps
     - +82.0 / +73.8 ps
     - +88.9 / +74.1 ps
     - release build at a635f81
   * - bank read at SS (limit 8 cycles), worst stage slack
     - bank 4, 6 cycles, +472.5 ps
     - bank 0, 6 cycles, +421.5 ps
     - bank 4, 6 cycles, +440.3 ps
     - bank 0, 6 cycles, +516.7 ps
     - release build at a635f81
   * - mean register clock arrival, SS / FF
     - 397.9 / 225.3 ps
     - 404.1 / 228.6 ps
     - 403.4 / 221.9 ps
     - 404.5 / 220.3 ps
     - release build at a635f81

Release 1.1 top
~~~~~~~~~~~~~~~

The top handed off for release 1.1's function is the ECO's, as laid out in release 1.4 with the core request's
mend. The partitions' figures in the tables above stand unchanged, and so do those of the top that the table
does not repeat.

=============================================  ==============================================================
figure                                         ECO's top, release 1.4 working build
=============================================  ==============================================================
sign-off verdict                               SIGNOFF PASS
setup slack, func, SS                          +34.7 ps
hold slack, func and shift, FF                 +8.5 ps
setup slack, shift, SS                         +608.3 ps (reset pin's bound), ``scan_en`` +4,050.8 ps
flat, setup func SS / hold FF (estimate)       +22.9 / +8.8 ps
flat, spread of partition arrivals, SS / FF    10.0 / 13.0 ps (limit 20 ps)
static drop, VDD / VSS (estimate)              1.869% / 1.640%, at u_buffer
power in the workload at TT (estimate)         99.60 mW, partitions included
cells                                          31,411 of its own, 109,372 with every partition instance
SLVT share                                     2.79% of its own, 1.14% with every partition instance
wire length                                    312,817 um
scan chains 18 and 19                          3,170 and 3,208 flops, SCAN PASS on all 21 chains
four-state reset check                         pass on the patched RTL and on the ECO's netlist
=============================================  ==============================================================

The ECO changed no port, pin, outline or released cell, and the partitions' clock branches gained no cell. The
hand-off's comparison of the partitions' views with flat timing at the lane-buffer ports is made on the ECO's top.

Pending
~~~~~~~

The pending list of the sign-off configurations is empty in releases 1.0 and 1.1. Every whole run of each
release build, and the ``--release`` runs (each level at 1.0, the ECO's top at 1.1), ended SIGNOFF PASS. The open items of the release are in the release
notes, section Open items.

One rule of the flow is still not met, although no sign-off check judges it. The top's global route in its
routing stage ends with 14 gcell edges over their adjusted capacity in release 1.0's build, each over by one track
and with free tracks, 13 of them in or just below the row channel south of the buffer. The ECO's incremental
global route ends with 46 such edges (49 tracks) in release 1.4, and 58 (59 tracks) in release 1.1. Detailed
routing clears them to no violation in each.

Not covered by any run, and left to the chip: scan capture and fault coverage, crosstalk delay, and the drop in
the package and the bumps.

1 GHz grade
-----------

The 1 GHz grade has the same outlines, pins, supply straps, bumps, resets, scan chains and SRAMs as release 1.1,
and its top has ``ENGINE_STATUS``. What differs for the chip is the clock, the budgets that follow it, the power
and drop at 1 GHz, and the views. Its hand-off lies in ``build/handoff_1ghz/``.

========================================  ==============================  ==============================
item                                      release 1.1                     1 GHz grade
========================================  ==============================  ==============================
``core_clk`` in mode func                 1.176 ns                        1.000 ns
``s_axis_*`` and ``m_axis_*`` delays      470 and 650 ps, min 0           470 and 650 ps, min 0
``ring_in_*``, ``ring_out_*``             4.0 and 5.0 ns, min 0           4.0 and 5.0 ns, min 0
top scan ports in mode func               588 ps, min 0                   500 ps, min 0
resets and crossings, bound               1.176 ns                        1.000 ns
partition ports in mode func              706 ps, min 0 / -40 ps          600 ps, min 0 / -40 ps
partition ports in mode shift             6.0 ns, min 0 / -40 ps          6.0 ns, min 0 / -40 ps
lane power in the workload                10.99 mW                        13.04 mW
buffer power in the workload              52.41 mW                        61.58 mW
SRAM allowances                           4.0 mW a bank, 3.0 mW a         4.71 mW a bank, 3.53 mW a
                                          context SRAM                    context SRAM
drop inside a partition, worst rail       0.24% (lane), 0.37% (buffer)    0.28% (lane), 0.43% (buffer)
top grid drop, VDD / VSS                  1.87% / 1.64%                   2.20% / 1.93%
top setup at SS / hold at FF              +34.7 / +8.5 ps                 +14.2 / +10.9 ps
flat setup at SS / hold at FF             +22.9 / +8.8 ps                 +7.7 / +6.7 ps
========================================  ==============================  ==============================

All power and drop figures rest on the SRAMs' typical views and are estimates. The 40/20/40 split of the partition
budgets holds at 1 GHz with room: in the grade's flat timing (release 1.4) every lane-to-buffer stage has at least
502 ps of setup slack at SS and 42.7 ps of hold at FF.

The grade's top hangs the registers of each edge's stream ports on a clock branch of their own, balanced to the
top's mean arrival at SS and FF, so the stream port budgets count from a mean that the port registers share. The
port registers lay within 14.6 ps of the mean at SS in release 1.2 (limit 50 ps), and sign-off's clock check passes
on release 1.4's top. In release 1.4's hand-off the partitions' views
at 1 GHz agree with flat timing at the lane-buffer ports within 10.2 ps in setup and 10.7 ps in hold at SS, against
the router's extraction of the top, and within 8.6 and 6.0 ps against sign-off's.

The grade's top also ends its routing stage's first global route with 48 gcell edges over capacity, and the route
after repair with 47 gcells, 37 of them in the south row channel, which detailed routing clears. The top figures
in this table are release 1.4's layouts, with the spare cells in; the partitions' are release 1.3's, on the same
layouts.

Spare cells (1 GHz grade)
~~~~~~~~~~~~~~~~~~~~~~~~~

From release 1.3 every level of the grade carries islands of spare cells (specification, section Spare cells), so
that a fix after tape-out can be made in the metal and via layers alone. The hand-off holds one list for each
level, ``rot_lane_1ghz_spares.tsv``, ``rot_buffer_1ghz_spares.tsv`` and ``rot_top_1ghz_spares.tsv``, written from
the routed DEF that sign-off judged and named in the grade's manifest:

===========  ========================================================================
column       content
===========  ========================================================================
instance     the spare's instance name, ``spare_<island>_<cell>_<n>`` or ``spare_<island>_tie_high`` / ``_low``
master       the library cell
island       the island's number in the level's grid
x_um, y_um   the cell's origin in the level's coordinates, and its orientation
clock        for a spare flop, the clock port that its tree leaf comes from
clock_net    for a spare flop, the tree leaf net on its clock pin
tie_nets     the island's tie nets on the spare's inputs (``spare_<island>_high``, ``spare_<island>_low``)
===========  ========================================================================

A partition's spares lie inside the partition and are used by an ECO of that partition, which changes its LEF
only if a pin moves and its timing views in any case.

A metal-only change uses the spares as follows:

- A gate is taken into use by cutting its inputs off the island's tie nets and wiring them to their new drivers.
  Inputs that the new function does not need stay tied, which is why a NAND2 or OAI22 spare rests with its
  inputs high and all others low. Its output wire is new, since every spare output is open.
- A spare flop keeps its clock pin on its tree leaf. Its D comes off the tie net. Its SE is wired to the nearest
  ``scan_en`` branch, and its SI and QN are spliced into the nearest chain of the same clock, which then grows by
  one flop. The scan shift simulation and its chain lengths must then be run again, and the tester's pattern
  lengths follow the new chain.
- The spare clock gate (ICGx1, every fourth island) is taken into use by wiring its CLK to a tree leaf and moving
  flops onto GCLK. That adds the gate's delay, and that of any buffer behind it, to those flops' clock. In the
  grade lane's sign-off timing at FF a clock gate with one load takes 16.5 ps, and a gated branch with two buffers
  behind the gate 46.3 ps, against hold margins of 0.3 to 11.8 ps in the partitions. The island's BUFx2 is there
  for the hold repair that follows, and its BUFx4f for a long connection.
- Every logic cell lies within 30 um of an island, except the top's south row channel between x = 60 and 160 um,
  whose cells lie within 50 um. Such a connection costs about 8 ps more at SS than one of 30 um.

A used spare's tie cells stay in place. The spare check (``scripts/check_spares.tcl``) judges a base with every
spare unused, so an ECO that uses spares states which of its items it no longer holds.
