Release 1.3: spare cells and the south row channel
==================================================

Release 1.3 is the 1 GHz grade's next base. Every grade level carries islands of spare cells, and the grade top
had a fourth attempt at the global route overflow of its routing stage. Function, RTL, bench, clocks, budgets,
outlines, pins, macros and locked limits are release 1.2's. Release 1.1 is unchanged.

Spare islands
-------------

The placement stage of each grade level creates the islands after global placement and design repair, legalizes
them with the rest and fixes them (specification, section Spare cells). The first placements showed two faults in
the first form of the script: the tie nets were set don't-touch before the spares' inputs were joined to them,
which the database refuses, and the placement status of a fixed cell is FIRM in the database (FIXED in DEF). Both
were mended before the layouts below.

The grid was planned from release 1.2's routed cells (centres of every logic cell at each level) against a reach
of 30 um. The lane's two rows of ten and the buffer's eleven islands left 17.4 and 26.0 um at most. At the top,
18 islands as first planned left 217 cells beyond 30 um, in the die-edge strips beside the regions (3,541 cells
lie at x < 7.24 or x > 325 um) and at the channels' ends. The grid that was adopted has 26 islands, with the region
islands in three columns 27 um apart and the channel islands every 49 um in the north and around the free band in
the south.

Layouts of the grade from 84a5187 on, at 4 threads, in the working build:

==================  =======  =====  ========  ===========  ==============================  ==================
level               islands  cells  area      worst reach  utilization with spares         sign-off setup /
                                                                                            hold
==================  =======  =====  ========  ===========  ==============================  ==================
rot_lane_1ghz       20       305    40.1 um2  17.4 um      56.1% placed with allowances,   +78.1 / +0.3 ps
                                                           56.9% routed
rot_buffer_1ghz     11       168    22.1 um2  26.2 um      56.1% placed with allowances,   +134.2 / +11.8 ps
                                                           55.3% routed
rot_top_1ghz        26       397    52.3 um2  27.8 um;     n/a (no bound at the top)       see below
                                              band 49.5 um
==================  =======  =====  ========  ===========  ==============================  ==================

The worst reach is the spare check's on the routed DEF (``build/<level>/reports/spare_check_final.rpt``). The
routed utilization is the sign-off run's cell area with the macros over the core.

The lane's hold at FF fell from +10.3 ps (release 1.2) to +0.3 ps. The worst hold path is the input
``alloc_bank[2]`` to ``u_ctrl.grant_bank_q[2]``, timed against the partition's port budget: the register's clock
arrives 17 ps after the reference register's. It meets the limit, and the lane's ports have 43.6 ps or more of
hold in the grade's flat timing, where the buffer's registers drive them, but the partition's own margin is thin.

Both partitions' whole runs (``signoff run ... --record``) ended SIGNOFF PASS with the spares in: structure,
equivalence with the synthesized netlist and with the RTL, gate-level simulation, LVS, DRC, power and drop. The
spares needed no entry in the configurations. The record check had failed once before the figures were
recorded, on the lane's hold slack.

Checks on the spares
~~~~~~~~~~~~~~~~~~~~

- ``make checks-1ghz``: the spare check passes on all three routed DEFs; the scan trace finds 40 unused spare
  flops in the lane, 22 in the buffer and 234 in the whole top (52 of its own), and the shift simulation passes on
  4, 2 and 21 chains; the four-state reset check passes three ways; channels, SLVT and ``scan_en`` loads pass.
- ``make check-spares-fault-rot_lane_1ghz``: the check fails on the copy without island 3 (``spare_mix``) and on
  the copy with island 5 moved 20 um (``spare_place``, 19.9 um from its point).
- ``make check-spare-scan-fault``: the scan trace fails on ``spare_00_sdfhx1_0`` with its scan enable on
  ``scan_en``.
- Flat timing first failed on 1,551 drivers without parasitics, every one a spare's open output. The check now
  passes open outputs, and flat timing passes at +18.5 ps setup (SS) and +6.7 ps hold (FF), with the partitions'
  clock arrivals within 6.8 ps at SS and 11.1 ps at FF and a bank read of 6 cycles at every lane's farthest bank.

A connection over the 50 um reach of the top's south band was timed on the lane's routed database in a scratch
session with placement wire estimates at SS: a spare BUFx4f driving a spare flop's D 49.0 um away took 44.8 ps
in the buffer and 7.6 ps in the wire, and 33.1 um away 41.1 and 3.8 ps.

The top's routing stage
~~~~~~~~~~~~~~~~~~~~~~~

With the spares the top's routing stage first ended with the router's hold check failing by 3.1 ps at FF, on the
path from ``s_axis_tdest[0]`` to ``u_dispatch.skid[65]``, whose register saw the clock 46 ps after the port
budget's reference register, before the balance of the next stage brings the port registers to the mean. The stage now names its checks without hold, which the balance and the timing ECO's hold repair settle
(``tools/top_route_checks.tcl``); the timing ECO's run still ends on every check. The top then reached +21.7 ps
setup and +11.0 ps hold at the router's final timing.

South row channel
-----------------

The first global route and the route after repair
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The routing stage wrote one congestion map, which the incremental global route of the repair overwrote. The edge
counts of release 1.2's records (62, 30, 27, 34 and so on) are those of the first global route, but the places
that the records give for them came from the map after repair. The stage now keeps the first map beside it
(``reports/route_congestion_first.rpt``). Read again, release 1.2's adopted top had its 30 first-route edges at
the regions' corners and the channels' ends (north channel 12, regions 11, south channel 6 and none between x = 60
and 160 um), mostly on M3 beside the M7 strap columns, where the via stacks leave few vertical tracks; the 24
gcells between x = 60 and 160 um were those after repair. The same holds for a3-4: 34 edges at the first route,
none between x = 60 and 160 um, and 81 after repair at the north corners.

Fourth attempt
~~~~~~~~~~~~~~

Scratch layouts a4-0 to a4-28, each from release 1.2's scan database and partition views, through placement, the
tree and the routing stage's repair, at 4 threads. The count expected before each run was written down first.
Bands are NC north channel (y = 118.8 to 124.2 um), RN, RM and RS the regions' north (104 to 118.8), middle and
south (46.98 to 62) parts, and SC the south channel (41.58 to 46.98), with x in 20 um bands.

=====  =================================================  ========  ===============================  ======  ==============
run    change                                             expected  found, first route               after   setup / hold
                                                                                                     repair  after repair
=====  =================================================  ========  ===============================  ======  ==============
base   release 1.2's tree database, routing stage again   n/a       30 (NC 12, RN 4, RM 3, RS 4,     24      +14.9 / +5.4
                                                                    SC 6, none at x 60-160)
a4-0   a3-4 again                                         n/a       34 (NC 14, RN 6, RS 5, SC 9)     81      +21.2 / +10.2
a4-1   far stages and end buffers in boxes at the         28-31     17 (NC 8, RN 6, RM 1, SC 2)      67      +37.1 / +12.0
       regions' south ends
a4-2   a4-1 with a3-4's 34 gcells blocked to placement    about 12  23                               49      +17.6 / +11.9
a4-3   a4-1 with every unit gate in its unit's region     9-12      19 (17 on M6 in SC)              23      -225.4 / +5.3
a4-4   a4-1 with the north lanes' unit gates              about 9   35                               57      +18.0 / +12.1
a4-5   a4-1 with all four lanes' unit gates               8-17      29 (19 on M6)                    55      +28.3 / +10.0
a4-13  a4-1 with the placer's seed 2                      12-25     30                               81      +19.2 / +11.9
a4-14  a4-5 with the register file and the ring node's    10-14     11                               34      +20.9 / +12.1
       gates in a ring node region grown north
a4-21  a4-14, seed 3                                      8-16      7                                34      +19.8 / +12.1
a4-24  a4-14 with the buffer's south-west corner free     5-8       6 (NC 1, RN 1, RS 2, SC 2)       5       +25.6 / +12.1
       of cells
a4-25  a4-24, seed 3                                      3-6       5                                5       +10.1 / +12.0
a4-26  a4-24, seed 2                                      4-8       8                                7       +31.6 / +12.0
=====  =================================================  ========  ===============================  ======  ==============

Runs a4-6 to a4-12, a4-15 to a4-20, a4-22, a4-23, a4-27 and a4-28 tried capacity cuts on M6 along the channel
(267, 41 and 131 edges), the wires over the lanes on M4 to M7 (43 and 22), the ring bus left to the flow (23 and
48), the merger's other gates in its region (36), the ring node's input gates in a box of their own (9, at +4.2 ps)
and the corner blockage over the ring node's notch (17 and 6). None was better. The placer's seed alone moves a
count by about 10 edges on a4-1's structure and 3 on a4-24's, so a single run's band figures are good to about
that.

a4-24 was routed in detail: no DRC violation, +18.3 ps setup and +6.9 ps hold at the router's timing, with the
partitions' clock arrivals 28.7 ps apart before the balance, which was not run.

The committed trial
~~~~~~~~~~~~~~~~~~~

a4-24's steps are ``flow/rot_top/south_channel.tcl``, named by the trial level ``flow/rot_top_1ghz_south.tcl`` and
run by ``make trial-south-channel`` from the grade top's scan database through the routing stage's repair. On
release 1.3's partitions and spares it gave, against about 6 expected: 7 edges at the first route (NC 2 at
x = 300, RM 1, RS 3, SC 1 at x = 280, none at x = 60 to 160 um) and 6 gcells after repair (5 at x = 60 to 80 um),
with +21.4 ps setup and +11.4 ps hold after repair. The adopted top has 34 and 27.

It is not adopted. The 198 wires over the lanes are don't-touch and unrepeated, and repair left the slew limit
unmet at 117 drivers (RSZ-9430), with edges of 564 ps at lane 3's ``in_data`` pins, which sign-off's electrical
check does not allow. Repeaters cannot stand over the lanes, so the next step is a stronger end driver or a
second buffer in the lane channel, and a whole sign-off of the result. Its balance and timing ECO were not run.

Also tried on release 1.3's base: each lane's gates of the dispatcher and the merger in their regions alone,
without the wires over the lanes. With the north lanes' gates (t2) the first route had 15 edges and the router's
final setup was +12.3 ps, against +21.7 ps for the adopted top; with all four lanes' (t1), 146. Neither is
adopted.

Adopted top
~~~~~~~~~~~

The adopted top is release 1.2's structure with the spares. Its routing stage ends its first global route with 34
gcell edges over (M3 22, M6 6, the rest one or two a layer): south channel 15 (5 at x = 60 to 160 um), north
channel 9, regions 9. After repair 27 gcells, all in the south channel between x = 80 and 180 um and the lanes'
edge below it. Detailed routing clears them. The row in ``signoff/pending`` now has a key of the project's own,
``rot_top_1ghz_global_route_overflow``, with these figures.

.. image:: ../doc/images/rot_top_1ghz_congestion.png

.. image:: ../doc/images/rot_top_1ghz_south_congestion.png

The adopted top (above) and the trial (below), drawn by ``make build/<level>/images/route_congestion.png``.

What was not run
----------------

- The trial's balance, timing ECO and sign-off.
- A metal-only change that uses a spare. The spare check judges a base with every spare unused.

Release 1.3 build
-----------------

A clean clone of 71cdfcb beside the locked limits, with an empty build folder:

- ``make -j2 signoff THREADS=4`` took 3 hours 11 minutes (04:59 to 08:10, beside a CI run and working-build
  sign-off runs). SIGNOFF PASS for rot_lane (29 checks), rot_buffer (29), rot_top (30) and rot_top_engine_status
  (31) with release 1.1's figures, and for rot_lane_1ghz (29), rot_buffer_1ghz (29) and rot_top_1ghz (30) with the
  spares in. The project's checks pass on all three tops (the grade's with the spare check on every level and the
  spare scan fault), and flat timing passes on all three.
- ``make compare-release REFERENCE=`` release 1.2's build: release 1.1's seven recorded digests equal, and its four
  GDS files 0 differing shapes by the per-layer XOR.
- The grade's nine DEF, netlist and SPEF files equal to the working build's (``runs/release-1.3.sha256``), and its
  three GDS files 0 differing shapes by the XOR.
- ``signoff run --release`` on rot_lane_1ghz, rot_buffer_1ghz and rot_top_1ghz: SIGNOFF PASS, 29, 29 and 30
  checks. The same three runs in the working build also passed.
- ``make -j2 handoff THREADS=4`` (2 minutes 35 seconds after the build): 54 files for release 1.1 and 57 for the
  grade (230 MB, the three spare lists added), 25 of each marked as estimates.
- CI (``.ci/run``, empty home folder, clean clone of 71cdfcb) passed in 1,095 s beside the release build.

Rebuild on a replaced machine
-----------------------------

The machine that made the runs above was replaced. On its successor, in the working build at 079f752 (42b32b6 for
the top's run), at 4 threads:

- ``make -j2 signoff-1ghz THREADS=4`` rebuilt the grade's partitions and top. All nine DEF, netlist and SPEF files
  equal ``runs/release-1.3.sha256`` (``sha256sum -c``). The partitions' whole runs ended SIGNOFF PASS (29 and 29
  checks, +78.1 / +0.3 ps and +134.2 / +11.8 ps). The top's first run stopped on its function checks: the patched
  bench that it reads had not been made, since ``make signoff-1ghz`` relied on release 1.1's half of
  ``make signoff`` to patch it. 42b32b6 makes the grade top's run depend on the patched sources; the top's whole
  run then ended SIGNOFF PASS (30 checks, +40.5 / +9.6 ps, 117.66 mW).
- ``make -j2 checks-1ghz flat-timing-1ghz``: the spare check passes on the three routed DEFs with the figures
  above (20, 11 and 26 islands, worst reach 17.4, 26.2 and 27.8 um, band 49.5 um); flat timing passes at +6.7 ps
  hold at FF with the partitions' arrivals within 11.1 ps, and a bank read of 6 cycles at every lane's farthest
  bank. ``make check-spares-fault-rot_lane_1ghz`` fails the check on the missing and on the moved island, as it
  should, with the layout reader shared by the spare check and the congestion picture (079f752).
- CI (``.ci/run``, empty home folder, clean clone of db7413e) passed in 686 s, beside the rebuild, and on 8d1ebaf
  in 550 s.
- The floorplan check reads its layout with the same shared reader (the commit after 8d1ebaf): on the grade
  partitions' placed DEFs it passes with the figures above, and it fails ``spare_mix`` on the lane's copy without
  island 3.

Release 1.1's half and the hand-off were not rebuilt on this machine.
