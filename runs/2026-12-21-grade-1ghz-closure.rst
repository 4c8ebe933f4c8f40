1 GHz grade: closing the levels
===============================

After the trial (its own record) the partitions closed with one change and the top with three. Each layout below
is a whole layout of the level from the stage named, on the grade's partitions of commit 1445ba5 (``scan_en``
with four periods in their flow constraints), judged at the router's timing after detailed routing and, for the
adopted layouts, by sign-off.

Partitions
----------

``scan_en`` took the top's four-period treatment in the partitions' flow constraints (commit 1445ba5), and the
partitions were routed again with release 1.1's scripts otherwise.

==========  ======================  ======================  =====================================
level       router, SS setup        sign-off setup / hold   sign-off
==========  ======================  ======================  =====================================
lane        +48.3 ps (was +53.3)    +55.1 ps / +10.3 ps     SIGNOFF PASS (28 checks, ``--record``)
buffer      +106.8 ps (was +72.2)   +136.7 ps / +11.9 ps    SIGNOFF PASS (28 checks, ``--record``)
==========  ======================  ======================  =====================================

The buffer's worst path is no longer ``scan_en``. The first whole runs failed only on ``record``, as a new
configuration has no recorded figures, and the runs with ``--record`` passed.

Top
---

The trial's top missed setup on ``m_axis_tready`` into the output registers. Reading the path at both corners
showed why: the reference register of the port delays arrived 14 ps after the mean, the capture registers 29 ps
before it at SS and 17 ps after it at FF, and the 10% between late and early derates on about 400 ps of insertion
added 40 ps at SS. With the capture registers late at FF, hold repair put two or three hold buffers (56 to 83 ps
at SS) on the trunk ahead of all 66 loads.

.. list-table::
   :header-rows: 1

   * - layout
     - change
     - router after detailed routing, setup SS / hold FF
     - route stage overflow
     - result
   * - x0
     - the trial's scripts on the new partitions
     - -32.3 / +1.2 ps
     - 51 edges
     - ``m_axis_tready`` misses by 32 ps
   * - x1
     - the top's hold margin from 20 to 12 ps, the partitions' value
     - +1.6 / +2.0 ps
     - 62
     - adopted for a first sign-off: SIGNOFF slack check PASS at +2.3 / +2.2 ps; flat timing failed at
       -7.8 ps (``u_engine_status.out_ready``, 118 um from its pin) and on a partition clock spread of 20.0 ps
   * - x3
     - x1 with tree clusters of 30 sinks and 40 um
     - -14.2 / +5.8 ps
     - 70
     - dropped
   * - y1, y2
     - x1 with the tree builder's useful skew of 25 ps, and with a skew limit of 25 ps
     - the same tree as x1
     - 
     - dropped: the builder reports that its reserve for routing already takes the limit
   * - y3
     - x1 with BUFx16f at the tree's root
     - not finished
     -
     - stopped for p1
   * - p3
     - x1 with the status registers that sample the ports in the dispatcher's and the merger's regions
     - -12.9 / +5.9 ps after the balance
     - 81
     - dropped
   * - p1
     - p3 with the port registers on branches of their own, balanced to the mean of the top and the ports
     - -30.8 / +4.3 ps
     - 
     - dropped: the reference fell with the port registers, and the balance delayed the whole tree by 50 ps
   * - p2
     - p1 with every branch balanced to the top's mean
     - +12.4 / +7.7 ps
     - 30
     - flat timing +11.5 / +0.4 ps, failed on seven tree buffers left without loads
   * - top5 (adopted)
     - p2 with the port branches balanced again after routing, and a timing ECO that removes the unloaded tree
       buffers and repairs setup on the extracted wires
     - +17.9 / +11.9 ps
     - 30
     - flat timing PASS at +15.3 / +10.3 ps

Removing the unloaded tree buffers in the tree stage itself (layout top4) changed the tree enough that the routed
top missed by 27 ps on the output ports, with three hold buffers on each output, so the removal moved to the
ECO, which works on the routed database and touches 1,076 cells and 2,114 nets.

Global route overflow
---------------------

The rule that detailed routing starts with no gcell edge over capacity is not met. The adopted top ends its routing
stage's global route with 30 edges over (21 on M3), all in the south row channel between x = 60 and 160 um, as in
release 1.0 and 1.1. The channel holds the repeater chains of the streams that cross the die there and of the ring
bus; most nets at the overflowed edges are chains of slew repair and setup repair buffers.

================================================================  ==========================  ==========
attempt                                                           overflow, routing stage     setup SS
================================================================  ==========================  ==========
the trial (release 1.1's scripts)                                 76                          -7.0 ps
port registers on their own branches, status registers at pins    30                          +12.4 ps
register file in a region in the north row channel                198                         -238.8 ps
crossing streams on M6 and M7 over the south lanes (a3-2)          27                          -2.1 ps
the same with the ring bus on M6 and M7 (a3-4)                     34                          -3.9 ps
================================================================  ==========================  ==========

The register file in the north row channel (187 cells) drew the ring's data and the lanes' configuration across
the middle row and failed both counts, so it was dropped. Release 1.0's sixteen layouts of ten other kinds are in
its congestion record. Detailed routing cleared the 30 edges, and sign-off's routing and DRC checks pass.

Tracing the nets at the overflowed edges through their buffers gives their ends: 78 join lane 2's output stream
to the merger, 64 the dispatcher's crossing stream, 75 the ring bus ports, 27 the register file, 18 the
dispatcher and the merger. The buffer partition takes M1 to M6 over the middle row and M7 is vertical, so every
east-west signal crosses in a row channel or on M6 over the lanes. The next attempt planned is therefore to route
lane 2's output stream and the dispatcher's crossing stream on M6 over lanes 2 and 3, with their repeaters placed
by script at chosen points of the channel rather than by repair along it.

Third attempt: the crossing streams over the lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Five scratch layouts of the grade top (a3-1 to a3-5), each from the adopted build's scan database (the netlist,
floorplan, grid and scan chains of the adopted top) through placement, tree and the routing stage with the
adopted settings, at 4 threads, in the working build of 15951ea (whose layout scripts are those of the adopted
top). The scripts were scratch copies of the placement and routing stages and are not
in the repository; what each added is written out here. The counts are the routing stage's first global route,
from its final congestion report, and the setup figures the router's at SS on global routes after repair and
after detailed routing.

Each net of lane 2's output stream (out_data, out_valid, out_last: 66 nets) and of the dispatcher's stream into
lane 3 (in_data, in_valid, in_last: 66 nets) got one BUFx12f buffer at its west end, placed by script in the
dispatch region (above lane 2's pins for the output stream, beside the dispatcher for the input stream). The wire
from that buffer to the far end was held to M6 and M7 (the router's per-net layer range) and marked don't-touch,
so that no repair puts repeaters on it. M6 is horizontal and free over the lanes apart from the grid's straps, so
these wires cross the die over lanes 2 and 3 rather than along the channel.

.. list-table::
   :header-rows: 1

   * - layout
     - change
     - edges over, routing stage
     - setup SS after repair / after routing
     - where the congestion report places it
   * - a3-1
     - buffers and M6-M7 wires inserted after global placement
     - 60
     - -147.6 ps / detailed routing left shorts, so extraction stopped
     - south row channel and the top rows over the south lanes (M6), x = 80 to 220 um
   * - a3-3
     - a3-1 with the far pipeline stages of both streams (the merger's for lane 2, the dispatcher's for lane 3,
       136 cells) placed in their units' regions
     - 50
     - -79.1 / -17.6 ps
     - south row channel, x = 60 to 160 um
   * - a3-2
     - a3-3 with the buffers inserted ahead of global placement, so that the placer sees them
     - 27
     - +11.4 / -2.1 ps (hold at FF +5.3 ps)
     - south row channel x = 60 to 160 um, the north row channel and the two unit regions' corners
   * - a3-4
     - a3-2 with the ring bus (66 nets) given a buffer at its port end and at the ring node, and the wire between
       on M6 and M7, don't-touch
     - 34
     - +21.2 / -3.9 ps (hold at FF +8.8 ps)
     - the south row channel is nearly clear: the congestion report lists 12 gcells in it and at the lanes'
       edge below it, 5 of them between x = 60 and 160 um, against 24 and 23 in the adopted top; the north row
       channel at both regions' corners and the regions themselves take the rest
   * - a3-5
     - a3-4 with the north lanes' crossing streams treated alike (264 stream nets, 272 far pipeline cells in the
       regions)
     - 49
     - +22.6 ps / stopped in detailed routing
     - the dispatch and merger regions along the die's west and east edges and at their north corners

The a3-1 and a3-3 layouts show why the first form failed: the far pipeline stages are kept out of the unit
regions, so the placer put them midway along the channel, and the wires over the lanes then ran to registers in
the channel, whose inputs and outputs were repeated along it again. With those stages in the regions (a3-2), the
unrepeated M6 wires held timing after repair (the buffers grew to BUFx24), and a3-4 took the south row channel
nearly clear. But every cell taken out of the channel went into the dispatch and merger regions, and their
routing, at the die's west and east edges and where they meet the north row channel, went over instead: the
total did not fall below 27, against 30 for the adopted top. The attempt is therefore recorded as missed, and
the adopted top is unchanged.

What it shows for the next one: the south row channel can be cleared by taking the crossing streams and the ring
bus onto M6 and M7 over the lanes, with their pipeline stages at the ends, but the unit regions then need room for
what they receive (about 270 cells in a3-4). That is a floorplan change (the regions' size, or the far pipeline
stages in regions of their own), which was not made for release 1.2.

Sign-off of the adopted top
---------------------------

The whole run of ``rot_top_1ghz`` on top5 (with ``--record``, its first) ended SIGNOFF PASS with 29 checks:
setup +22.9 ps at SS, hold +10.2 ps at FF, port register skew 28.2 ps, top grid drop 2.19% of the 2.5%, 117.4 mW
in the workload at 1 GHz. ``levels`` read both grade partitions' runs as PASS. Flat timing across both levels
passed at +15.3 ps setup and +10.3 ps hold, with the partitions' clock arrivals within 14.2 ps of each other at SS and 9.1 ps at FF, and
every project check passed on the grade (``make checks-1ghz``): scan shift through 4, 2 and 21 chains, the
four-state reset check on the patched RTL, with the grade's partitions and on the top's netlist, channels of 7.992
and 5.40 um, SLVT at 0.41%, 0.02% and 4.61% (1.59% flat), and ``scan_en`` reaching only scan enable pins.

The floorplan check reads 55.4% (lane) and 55.9% (buffer) against the grade's bound of 58%. Run with a bound of
55% in a scratch copy of the lane's settings it failed on utilization, as it should.

Not done
--------

- No layout held the top's hold margin at 20 ps with the port branches.
- The timing ECO repairs setup with the flow's constraints; it does not target hold, which the router read at
  +11.9 ps at FF after it.
