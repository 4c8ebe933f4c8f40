Release 1.4: the core request across resets, and scan_en at sign-off
====================================================================

Release 1.4 mends the core registers' handling of a ring request that is already high when the core leaves
reset, and restores the timing of ``scan_en`` at sign-off. Both apply to release 1.1's ECO top and to the 1 GHz
grade, which synthesize the same patched RTL. The partitions and release 1.0's top keep their layouts byte for
byte; the ECO top and the grade's top were laid out again, and every configuration was signed off again. All runs
below are in the working build on one machine at 4 threads, from the commits named.

The core request
----------------

``rot_core_regs`` took any request that its synchronizer showed high: ``capture = req_sync & ~busy &
~ring_ack``, with the synchronizer reset to 0. Two cases break the interface:

- A write of ``CTRL`` enters the ring while the core is in reset. The node raises its request at the edge that
  starts ring cycle 3, gets no acknowledge, and answers status 01 in ring cycle 18 when its 16-cycle time-out
  ends. If ``core_rst_n`` is released in between, the core sees the request high and performs the write, which
  the ring master was told had not been performed.
- At power-up the node's request, write, index and data registers keep their power-up state until the node's
  reset acts, at the 5th rising ring edge after its pin is first sampled low. With the first ring edge late in the
  pin's low time, that is a ring cycle after both pins rise together, and a core that leaves reset first takes the
  power-up state as an access. The order of the resets in the interface does not close it. The four-state reset
  check could not show it, since it releases the ring pin at a falling ring edge, 5 ns after its last low sample.

The mend (``eco/core_request/rtl.patch``, applied after release 1.1's patch) arms the capture only after the
core has seen the request low since its own reset ended. Two flops mark the cycles in which ``req_sync`` holds a
sample taken after reset, so that the synchronizer's reset value is no low sample, and a third holds the arming.
``rtl/`` stays release 1.0's.

The core request bench (``tb/core_request/``, ``make test-core-request``) was written from the interface's rules
by a hand that had not written the mend. Its 66 runs pass on the mended sources. ``make
test-core-request-unmended`` runs the same bench on a copy with release 1.1's patch alone:

==========================================  ===============  ===========================  ===========================
case                                        core clock       mended: reply / ``CTRL``     without the mend
==========================================  ===============  ===========================  ===========================
core reset alone, released 0.5 or 1 ring    both             00 / 0005, pass              00 / 0005, pass
cycles after the write
released 1.5 to 12.5 ring cycles            850 MHz          01 / 0000, pass              00 / 0005, pass
released 13 to 15 ring cycles               850 MHz          01 / 0000, pass              01 / 0005, **fail**
released 1.5 to 13 ring cycles              1 GHz            01 / 0000, pass              00 / 0005, pass
released 13.5 to 15 ring cycles             1 GHz            01 / 0000, pass              01 / 0005, **fail**
released 15.5 or 16 ring cycles             both             01 / 0000, pass              01 / 0000, pass
13.5, 14, 14.5 in four states               both             01 / 0000, pass              01 / 0005, **fail**
power-up from a ``CTRL`` write, two and     1 GHz, 4 phases  ``CTRL`` 0000, pass          ``CTRL`` 0005, **fail**
four states
power-up from an unknown node, four states  1 GHz, 4 phases  ``CTRL`` 0000, pass          ``CTRL`` 0000, pass
==========================================  ===============  ===========================  ===========================

The release counts from the edge that samples the write. The 26 named runs fail without the mend with the
bench's own message, and the target passes only then. The power-up run from an unknown node cannot tell the two
apart, as ``tb/README.rst`` says. The mended core answers a write with status 01 even when it leaves reset a few
ring cycles after the node raised its request, so the ring master must send such a write again. Release 1.1's
bench (``make test-assertions-eco``, twelve runs with the exact ``ENGINE_STATUS`` probe) passes on the mended
sources.

scan_en at sign-off
-------------------

Every ``shift.sdc`` held ``scan_en`` at 1 by case analysis, so no sign-off run timed the path from the pin to the
scan enables and clock gate test enables. Mode shift now leaves it free. The sign-off runs time 4,523 more
endpoints in the lane (18,636 to 23,159), 1,953 more in the buffer (9,528 to 11,481), and about 6,600 more at each
top. The worst shift setup path at SS is now ``scan_en`` into a scan enable at every partition:

================  ========================  ========================
level             shift setup at SS         shift hold at FF
================  ========================  ========================
rot_lane          +3,614.3 ps, ``scan_en``  +8.9 ps (not ``scan_en``)
rot_buffer        +3,604.8 ps, ``scan_en``  +11.6 ps (not ``scan_en``)
rot_lane_1ghz     +3,389.7 ps, ``scan_en``  +0.3 ps (not ``scan_en``)
rot_buffer_1ghz   +3,414.6 ps, ``scan_en``  +11.8 ps (not ``scan_en``)
================  ========================  ========================

The partitions' ``scan_en`` budget is 6 ns of the 10 ns period; their release 1.0 figure in the integration
notes was +3,706.6 ps for the lane, which was the worst of the paths that the case analysis left. The hold column
is the mode's worst path, which is not ``scan_en``'s.

At the top the first flat timing of the grade with ``scan_en`` free failed by 5.1 ns at SS. ``scan_en``'s delay
is given against ``core_clk``, and to the ``ring_clk`` registers of chain 20 it fell under the core-to-ring
crossing bound of one core period. The top's mode shift now bounds the port to the ``ring_clk`` registers by the
shift period, and keeps the crossing's hold waiver (``constraints/rot_top/shift.sdc``). Flat timing then passed.
That bound first named the ring clock as its end. CI's early run of release 1.0's top on its synthesized netlist,
which has no scan flops yet, then failed the exceptions check, since the bound matched no path there. It now
names the scan enable pins of the ``ring_clk`` registers, found by query, and is left out where there are none
(8e63eab). The early runs of both tops then pass, and the tops' whole runs and flat timing were made again with
it.

Layouts
-------

Unchanged, by digest: ``rot_lane``, ``rot_buffer`` and release 1.0's ``rot_top`` equal ``runs/release-1.1.sha256``,
and ``rot_lane_1ghz`` and ``rot_buffer_1ghz`` equal ``runs/release-1.3.sha256``. The constraint change reached
every synthesis through make's dependencies, and the layouts came out as before.

The ECO top
~~~~~~~~~~~

``make eco-engine_status`` ran again from release 1.0's routed top, with both patches. The patch finder found 19
changed register and clock gate pins against release 1.1's 17: the arming adds the D input of
``u_core_regs.busy`` and the enable of its capture clock gate. The patch has 266 cells (259), 37 of them flops
(34), and the ECO removes 64 released gates (62), among them ``_13275_`` and ``_18148_`` of the old capture
logic. The ECO first renamed the three arming flops as repair buffers (``eco_repair_0`` to 2),
and the frozen check found clock tree changes that its list did not name. The ECO script now keeps the names of
the patch's own cells, which leaves release 1.1's patch alone as it was.

=============================  =====================  =====================
figure                         release 1.1's ECO      release 1.4's ECO
=============================  =====================  =====================
cells added / removed          445 / 62               457 / 64
new flops in chain 19          34                     37
router's setup at SS / hold    +27.6 / +9.2 ps        +26.6 / +9.2 ps
at FF
sign-off setup / hold          +31.6 / +8.6 ps        +34.7 / +8.5 ps
flat setup SS / hold FF        +24.6 / +8.8 ps        +22.9 / +8.8 ps
=============================  =====================  =====================

The grade's top
~~~~~~~~~~~~~~~

The grade's top was laid out again from its synthesis (12,347 cells against 12,185), with release 1.3's scripts.
Its first whole run failed the electrical check on one item: repair on the global routes had joined a NOR2 and an
AOI21 straight to ``m_axis_tready``, past its port buffer, on the 1 GHz top's critical port path. The timing ECO
on the routed database now gives such loads a buffer beside the port again and keeps the port's net and buffer
from repair (``flow/rot_top/timing_eco.tcl``); on this top it buffers ``m_axis_tready`` alone. The router's setup
at SS fell from +29.6 to +12.7 ps, mostly through the hold repair that follows, with 739 cells changed and 1,484
nets routed again. The GDS of that first ECO was not written again before the next sign-off run, whose DRC and
LVS failed on the stale file; the run after ``make gds-rot_top_1ghz`` is the one below.

=====================================  =====================  =====================
figure                                 release 1.3            release 1.4
=====================================  =====================  =====================
sign-off setup at SS / hold at FF      +40.5 / +9.6 ps        +14.2 / +10.9 ps
flat setup SS / hold FF                +18.5 / +6.7 ps        +7.7 / +6.7 ps
flat spread of partition arrivals      6.8 / 11.1 ps          16.3 / 10.8 ps
SS / FF
power in the workload                  117.66 mW              117.9 mW
global route, first / after repair     34 edges / 27 gcells   48 edges / 47 gcells
spare reach, worst / south band        27.8 / 49.5 um         27.8 / 49.1 um
SLVT share, top / whole design         4.01% / 1.20%          3.79% / 1.23%
=====================================  =====================  =====================

The first global route's 48 edges lie in 47 gcells (23 on vertical edges): 29 in the south row channel, 17 of
them between x = 60 and 160 um, 10 in the north row channel, and 10 at the dispatch and merger regions' corners.
After repair 47 gcells, 37 of them in the south channel between x = 40 and 170 um and the rest on the lanes' edge
below it. Detailed routing clears them, and the routing and DRC checks pass. The row in ``signoff/pending`` gives
these figures.

.. image:: ../doc/images/rot_top_1ghz_congestion.png

Sign-off
--------

Whole runs, the tops' with ``--record`` since the timed endpoints and exceptions moved. The commit is the one
whose files each run read:

==========================  ========  ==============================  ========================================
configuration               commit    verdict                         setup SS / hold FF
==========================  ========  ==============================  ========================================
rot_lane                    c75b5f6   SIGNOFF PASS (29 checks)        +67.3 / +8.9 ps
rot_buffer                  c75b5f6   SIGNOFF PASS (29 checks)        +136.8 / +11.6 ps
rot_top (release 1.0's)     8e63eab   SIGNOFF PASS (30 checks)        +32.5 / +8.6 ps
rot_top_engine_status       8e63eab   SIGNOFF PASS (31 checks)        +34.7 / +8.5 ps
rot_lane_1ghz               c75b5f6   SIGNOFF PASS (29 checks)        +78.1 / +0.3 ps
rot_buffer_1ghz             c75b5f6   SIGNOFF PASS (29 checks)        +134.2 / +11.8 ps
rot_top_1ghz                8e63eab   SIGNOFF PASS (30 checks)        +14.2 / +10.9 ps
==========================  ========  ==============================  ========================================

Before the records were renewed the partitions' runs failed only the record check, on the timed endpoints and
exceptions. While the partition runs went, make rebuilt every level once after the top's shift constraints
changed, since each synthesis depends on every release constraint; the rebuilt DEF, netlist and SPEF files equal
the recorded digests, but the GDS files carry a new write time. The ECO top's next run then failed its levels
check (no partition run had judged those GDS files), and took the partitions' power and drop as zero. The four
partitions were therefore run again whole without ``--record``: SIGNOFF PASS, 29 checks each, the record check
included. One run of the grade's top beside them was killed by the machine when its memory ran out. The tops'
runs came after, one at a time, first with ``--record`` (the ECO top 30 checks, the grade's top 29, both PASS)
and then, after the ring clock bound's change, again without it, which the table gives: the record check
included, with the same figures.

Lines of the tops' last whole runs at 8e63eab (``build/signoff_rot_top_1ghz`` and
``build/signoff_rot_top_engine_status``):

::

    rot_top_1ghz
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       2 of 2 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS rot_top_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, faults

    rot_top_engine_status
    PASS  frozen       7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS rot_top_engine_status: 31 passed; not applicable: antenna, rebuilt, faults

The grade top's worst ``scan_en`` path in mode shift at SS (``timing/shift/SS/setup.rpt``)::

    Startpoint: scan_en (input port clocked by core_clk)
    Endpoint: u_lane2 (rising edge-triggered flip-flop clocked by core_clk)
                                  5.0000    5.4689 ^ input external delay
                                            6.0378   data arrival time
                                            9.8061   data required time
                                            3.7683   slack (MET)

The project's checks and flat timing passed on all three tops: ``make checks xcheck-netlist flat-timing``
(release 1.0's top), ``make eco-checks eco-flat-timing`` and ``make checks-1ghz flat-timing-1ghz``: scan shift
through 4, 2 and 21 chains, the four-state reset check three ways, channels, SLVT, ``scan_en`` loads, and on the
grade the spare check on every routed DEF (20, 11 and 26 islands, worst reach 17.4, 26.2 and 27.8 um).

Release runs and hand-off
-------------------------

In the working build at b8fa3ca, after the whole runs: ``signoff run --release`` ended SIGNOFF PASS for
rot_top_engine_status (31 checks), rot_top_1ghz (30), rot_lane_1ghz (29) and rot_buffer_1ghz (29). ``make -j2
handoff THREADS=4`` (2 minutes 54 seconds, no sign-off run again) wrote 54 files into ``build/handoff/`` and 57 into
``build/handoff_1ghz/`` (231 and 233 MB), 25 of each marked as estimates. At the lane-buffer ports the grade's
views agree with flat timing within 10.2 ps in setup and 10.7 ps in hold at SS against the router's extraction of
the top, and within 8.6 and 6.0 ps against sign-off's; for the ECO's top, 10.7 / 11.3 ps and 8.9 / 7.2 ps.

At 8e63eab, after the tops' whole runs again: ``signoff run --release`` on rot_top_1ghz and
rot_top_engine_status: SIGNOFF PASS for rot_top_1ghz (30 checks) and rot_top_engine_status (31). The partitions' constraints did not change between the two commits. The
hand-off was not built again: its timing views and SDC of the tops come from the runs at b8fa3ca, whose mode shift
bounds scan_en to the ring clock rather than to its scan enable pins (the same paths on a routed netlist), and a
new hand-off would have rebuilt every level, since each synthesis depends on every constraint file.

What was not run
----------------

- A build from a clean checkout of the release commit (``make signoff``). The working build was made from the
  committed files by the steps above.
- ``signoff run --release`` on the partitions of release 1.1's function and on release 1.0's top.
- The core request bench on netlists. It reaches inside the design, and a netlist's names differ.
- The port buffer of the grade's top is put back by its timing ECO, after repair on the global routes has taken
  it out. Keeping the port nets from repair from the placement stage on would stop it at its cause, but that
  changes the grade's layout from placement and was not run.
- The scan enable bound to the ring clock is written alike in both tops' ``shift.sdc``; a file of its own
  sourced by both would hold it once. Either change alters a signed-off file, and neither was made after the
  last runs.
- A metal-only change using the grade's spares. The grade's top was laid out again instead: the arming's three
  flops and their gates would have needed two islands, with the capture logic's cones rewired in place, while a
  new run of the scripted flow keeps every step repeatable from the sources.
