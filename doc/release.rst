Releases
========

Release 1.4
-----------

Release 1.4 of Maoming-ROT is commit 8e63eab. It mends the core request across resets and times ``scan_en``
at sign-off, in release 1.1's ECO top and in the 1 GHz grade. The function at the ports changes only where the
interface's rules were broken. The commits after 8e63eab change documents and records only, and ``make
compare-release`` checks release 1.4's digests (``runs/release-1.4.sha256``). Releases 1.1 to 1.3 rebuild from
their own commits (e020d25, 15951ea, 71cdfcb).

What it changes:

- The core registers take a ring request only after they have seen it low since the core's reset ended (patch
  ``eco/core_request/rtl.patch``, applied after release 1.1's). A write answered with status 01 is never
  performed, and the ring node's state before its own reset is never taken as an access, so ``CTRL`` is 0x0000
  after any power-up that keeps the interface's reset rules.
- The core request bench (``make test-core-request``), and its run on the sources without the mend, which must
  fail (``make test-core-request-unmended``). Both are part of ``make test``.
- Mode ``shift`` times ``scan_en`` from its port at every level of both grades, against the 6 ns budget of a
  partition's ports and the 5 ns of the top's; at the top its path to the ``ring_clk`` registers is bounded by
  the shift period.
- Release 1.1's ECO was run again on release 1.0's routed top with both patches, and keeps the names of the
  patch's own registers. The grade's top was laid out again, and its timing ECO puts back an input port's buffer
  that repair bypassed. The partitions and release 1.0's top are unchanged, byte for byte.
- Design review rows J1 and J2.

What has been run
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - run
     - result
   * - whole sign-off runs in the working build, first with ``--record`` and then again with the record check
       (partitions at c75b5f6's files, tops at 8e63eab)
     - SIGNOFF PASS for rot_lane (29 checks, +67.3 / +8.9 ps), rot_buffer (29, +136.8 / +11.6 ps), rot_top
       (30, release 1.0's top, +32.5 / +8.6 ps), rot_top_engine_status (31, +34.7 / +8.5 ps),
       rot_lane_1ghz (29, +78.1 / +0.3 ps), rot_buffer_1ghz (29, +134.2 / +11.8 ps) and rot_top_1ghz
       (30, +14.2 / +10.9 ps)
   * - the project's checks and flat timing on the three tops
     - pass: scan shift through 4, 2 and 21 chains, the four-state reset check three ways, channels, SLVT,
       ``scan_en`` loads, and the grade's spare check; flat setup at SS / hold at FF +21.8 / +8.8 ps (release
       1.0's top), +22.9 / +8.8 ps (the ECO's top), +7.7 / +6.7 ps (the grade)
   * - ``make test-core-request`` and ``make test-core-request-unmended``
     - 66 runs pass on the mended sources; the 26 named runs fail without the mend
   * - ``signoff run --release`` in the working build
     - at b8fa3ca SIGNOFF PASS for rot_top_engine_status (31 checks), rot_lane_1ghz (29), rot_buffer_1ghz (29) and
       rot_top_1ghz (30); at 8e63eab, whose top constraints bound ``scan_en`` to the ring clock's scan enable
       pins, SIGNOFF PASS for rot_top_1ghz (30 checks) and rot_top_engine_status (31)
   * - ``make -j2 handoff THREADS=4`` in the working build at b8fa3ca (2 minutes 54 seconds)
     - 54 files for release 1.1's function and 57 for the grade (231 and 233 MB), 25 of each marked as
       estimates; the grade's views agree with flat timing at the lane-buffer ports within 10.2 ps in setup and
       10.7 ps in hold at SS against the router's extraction. The tops' SDC in it bound ``scan_en`` to the ring
       clock, the form before 8e63eab.
   * - CI (``.ci/run``, empty home folder, clean clone of 8e63eab)
     - pass in 750 s
   * - not run
     - a build from a clean checkout of 8e63eab, its hand-off, and ``--release`` on rot_lane, rot_buffer and
       release 1.0's top

What is not signed off
~~~~~~~~~~~~~~~~~~~~~~

- The grade's top ends its routing stage's first global route with 48 gcell edges over capacity and its route
  after repair with 47 gcells, which detailed routing clears (release 1.3's layout: 34 and 27). It stands in
  ``signoff/pending`` as ``rot_top_1ghz_global_route_overflow``.
- The grade's top has less setup margin than release 1.3's: +14.2 ps at sign-off and +7.7 ps in flat timing
  (+40.5 and +18.5 ps). The lane's hold at FF stays +0.3 ps at the input ``alloc_bank[2]``.
- Release 1.0's top (``rot_top``), kept as the ECO's base, still has the unmended core registers.
- No metal-only change that uses a spare has been made.

Release 1.3
-----------

Release 1.3 of Maoming-ROT is commit 71cdfcb. It is the 1 GHz grade's next base: every grade level carries
islands of spare cells, so that a fix after tape-out can be made in the metal and via layers alone. Function, RTL,
bench, clocks, budgets, outlines, pins, macros and locked limits are release 1.2's, and no RTL changed. Release 1.1
stays as released and make still builds it. The grade's layouts in main are release 1.3's. Release 1.2's layouts
rebuild from their own commit, 15951ea, whose database digests are in ``runs/release-1.2.sha256``.

What it adds:

- Spare islands of one mix (specification, section Spare cells): 20 in each lane, 11 in the buffer and 26 at the
  top, 305, 168 and 397 cells, every logic cell within 30 um of an island, and within 50 um in the top's south
  row channel between x = 60 and 160 um, which is kept free of islands.
- The spare check, in the partitions' floorplan check and alone on every routed DEF, with a fault target, and the
  scan trace's list of unused spare flops with a fault target of its own (project checks, section Spare cells).
- A spare list of each grade level in the grade's hand-off and manifest, and the integration notes' section on
  how a metal-only change uses them.
- The routing stage keeps its first global route's congestion map beside the one after repair, and a picture
  draws both. The south row channel's fourth attempt is a trial of its own (``make trial-south-channel``).
- Design review rows H1 to H5.

What has been run
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - run
     - result
   * - whole sign-off runs in the working build, with ``--record``
     - SIGNOFF PASS for rot_lane_1ghz (28 checks, setup +78.1 ps, hold +0.3 ps), rot_buffer_1ghz (28, +134.2 /
       +11.8 ps) and rot_top_1ghz (29, +40.5 / +9.6 ps, drop 2.20% / 1.93%)
   * - ``make flat-timing-1ghz`` and ``make checks-1ghz``
     - flat timing PASS (+18.5 ps setup, +6.7 ps hold, bank read 6 cycles at every lane's farthest bank); the
       spare check on all three routed DEFs, scan shift through 4, 2 and 21 chains with 40, 22 and 234 unused
       spare flops listed, the four-state reset check three ways, channels, SLVT and ``scan_en`` loads all pass
   * - fault targets
     - the spare check fails on a missing and on a moved island; the scan trace fails on a spare flop whose scan
       enable is on ``scan_en``
   * - release 1.1 rebuilt in the working build by 71cdfcb's scripts
     - the DEF, netlist and SPEF digests of the lane, the buffer and the top equal to ``runs/release-1.1.sha256``
   * - release build, clean clone of 71cdfcb, ``make -j2 signoff THREADS=4`` (3 hours 11 minutes)
     - SIGNOFF PASS for all seven configurations; release 1.1's digests and GDS equal; the grade's nine digests
       (``runs/release-1.3.sha256``) and three GDS equal to the working build's; ``--release`` PASS on the three
       grade configurations; ``make handoff`` 54 and 57 files (release 1.3 record, section Release 1.3 build)

What the grade does not sign off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The top's routing stage ends its first global route with 34 gcell edges over capacity, and its route after
  repair with 27 gcells in the south row channel; the flow's rule is none before detailed routing, which clears
  them. It stands in ``signoff/pending`` under the project's own key ``rot_top_1ghz_global_route_overflow``. The
  fourth attempt's best structure gives 7, but leaves the slew limit unmet on its unrepeated wires over the lanes,
  so it is not adopted.
- The lane's hold at FF is +0.3 ps at the input ``alloc_bank[2]``, timed against its port budget (43.6 ps or more
  at the lane's ports in flat timing). The top's south band has a spare reach of 49.5 um against 50 um.
- No metal-only change that uses a spare has been made.

Release 1.2
-----------

Release 1.2 of Maoming-ROT is commit 15951ea. The commits after it change only documents and records. It adds a
1 GHz speed grade of release 1.1: the same function, bench, memories, outlines, pins and caps,
with every level implemented again at a 1.000 ns core clock as ``rot_lane_1ghz``, ``rot_buffer_1ghz`` and
``rot_top_1ghz``. Release 1.1 stays as released and make still builds it. The grade's top has ``ENGINE_STATUS``
from its synthesis on. No RTL changed. The specification's section 1 GHz speed grade gives its clocks, budgets,
outline bound, view margin and the top's clock branches, and the integration notes' section 1 GHz grade its
budgets, power, drop and views.

What has been run
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - run
     - result
   * - whole sign-off runs in the working build (partitions at 1445ba5, top at 8562107)
     - SIGNOFF PASS for rot_lane_1ghz (28 checks, setup +55.1 ps, hold +10.3 ps), rot_buffer_1ghz (28, +136.7 /
       +11.9 ps) and rot_top_1ghz (29, +22.9 / +10.2 ps, drop 2.19% / 1.92%), each with ``--record``
   * - ``signoff run --release`` in the working build
     - SIGNOFF PASS for rot_lane_1ghz (29 checks), rot_buffer_1ghz (29) and rot_top_1ghz (30)
   * - ``make flat-timing-1ghz`` and ``make checks-1ghz``
     - flat timing PASS (+15.3 ps setup, +10.3 ps hold, bank read 6 cycles at every lane's farthest bank); scan
       shift through 4, 2 and 21 chains, the four-state reset check three ways, channels, SLVT and ``scan_en``
       loads all pass
   * - ``make handoff-1ghz``
     - 54 views and the manifest (232 MB, 25 estimates); views against flat timing within 12.0 ps in setup and
       9.2 ps in hold at SS
   * - release 1.1 rebuilt by the generalized scripts from a clean clone of cdab1aa
     - every recorded DEF, netlist and SPEF digest equal, and every GDS equal by a per-layer XOR (0 differing
       shapes on every layer of the lane, the buffer, the top and the ECO's top)

A clean build of 4a28f6c beside the locked limits (``make -j2 signoff THREADS=4``) first showed both grades signed
off from a clean checkout, in 3 hours 8 minutes.

The release build, from a clean clone of 15951ea beside the locked limits with an empty build folder:

- ``make -j2 signoff THREADS=4`` (2 hours 43 minutes): SIGNOFF PASS for rot_lane (29 checks), rot_buffer (29),
  rot_top (30) and rot_top_engine_status (31) with release 1.1's figures, and for rot_lane_1ghz (29),
  rot_buffer_1ghz (29) and rot_top_1ghz (30); the project's checks and flat timing pass on all three tops.
- Release 1.1's seven recorded digests equal (``runs/release-1.1.sha256``) and its four GDS files equal to the
  working build's by the per-layer XOR; the grade's nine DEF, netlist and SPEF files equal to the working build's
  (``runs/release-1.2.sha256``) and its three GDS files equal by the XOR.
- ``signoff run --release`` on rot_lane_1ghz, rot_buffer_1ghz and rot_top_1ghz: SIGNOFF PASS, 29, 29 and 30 checks.
- ``make handoff``: both grades' views, each in its own folder with its manifest: 54 files for each, 231 and 232
  MB, 25 of each marked as estimates.

The release build is recorded in the run record "1 GHz grade: toward the release build", section Release 1.2
build.

What the grade does not sign off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The top's global route ends its routing stage with 30 gcell edges over capacity in the south row channel, which
  detailed routing clears. The rule to start detailed routing with none is not met. Three attempts aimed at it
  missed (the best scratch layout ended with 27, moving the load from the channel into the unit regions); the
  item stands as a row of the sign-off's pending list, with its cause and the attempts in the grade's closure
  record.
- Timing, power and drop through the SRAMs rest on their typical-only views and are estimates, as in release 1.1.

Release 1.1
-----------

Release 1.1 of Maoming-ROT is commit e020d25. It adds the read-only register ``ENGINE_STATUS`` at ring address
0x1A, which tells the controller which lanes have a packet in flight and when the engine is idle (interface,
section Engine status), as a functional ECO on release 1.0's routed top. The partitions and release 1.0's databases
are unchanged, and ``rtl/`` and ``tb/`` still build release 1.0: the RTL and bench changes are
``eco/engine_status/rtl.patch`` and ``tb.patch``, which make applies to a copy under ``build/``. The ECO's script,
``flow/rot_top/eco.tcl``, starts from a copy of the released routed database, and its sign-off configuration is
``signoff/rot_top_engine_status.toml``. The hand-off now delivers the ECO's top with the released partitions' views.
Commits after it changed documents, records, the tools' notes, and the document pictures with their make rule.

What was run for 1.1
~~~~~~~~~~~~~~~~~~~~

From a clean clone of e020d25 beside the locked limits, at 4 threads:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - run
     - result
   * - ``make -j2 signoff``
     - SIGNOFF PASS for rot_lane (29 checks passed), rot_buffer (29), rot_top (30) and rot_top_engine_status
       (31, with ``frozen``, ``equiv``, the ECO's targets and ``levels`` passing); release 1.0's top came out byte for byte as released (DEF, netlist and extraction), with the
       same sign-off figures; the scan shift simulation, the four-state reset check, the channel and SLVT checks
       and flat timing pass on both tops
   * - ``signoff run --release``, rot_top_engine_status
     - SIGNOFF PASS (31 passed; antenna, rebuilt and faults not applicable)
   * - ``make handoff``
     - 54 views and the manifest (231 MB): the ECO's top (GDS, netlist, SPEF, SDC by mode and corner) beside
       release 1.0's partition views; the views against flat timing at the lane-buffer ports differ by up to
       9.0 ps in setup and 7.1 ps in hold at SS, as in release 1.0
   * - ``make test``, through the CI script on a clean clone with an empty home folder
     - pass, in 36 minutes, on a clean clone of 35dd3d0 (the release's sources with later documents), while a
       whole sign-off build ran beside it
   * - the same three runs again on a replaced machine, from a clean clone of 35dd3d0
     - the same verdicts (``lock`` not applicable, since that clone stood outside the folder of the locked
       limits) and every recorded figure the same; ``make -j2 signoff`` took 112 minutes beside other runs

ECO before and after
~~~~~~~~~~~~~~~~~~~~

=========================================  ======================  =============================================
figure                                     release 1.0 top         release 1.1 top (ECO)
=========================================  ======================  =============================================
cells added / removed                      n/a                     445 (259 of the patch, 113 taps, 73 repair
                                                                   buffers) / 62 (the replaced cones)
released cells moved / resized             n/a                     0 / 0
nets rerouted                              n/a                     1,707, of which 572 changed pins
top's own cells / flat                     31,018 / 108,979        31,401 / 109,362
setup slack at SS, func                    +32.5 ps                +31.6 ps, ``s_axis_tdest`` into the dispatcher
hold slack at FF, func                     +8.6 ps                 +8.6 ps
flat setup at SS / hold at FF (estimate)   +21.8 / +8.8 ps         +24.6 / +8.8 ps
flat spread of partition arrivals          7.3 / 12.5 ps           10.7 / 12.6 ps (SS / FF, limit 20 ps)
static drop, VDD / VSS (estimate)          1.87% / 1.64%           1.87% / 1.64% (limit 2.5%)
DRC / LVS at sign-off                      pass / pass             pass / pass (0 of 32,511 nets open)
scan chain 19                              3,171 flops             3,205 flops
SLVT share, top / flat                     2.77% / 1.13%           2.81% / 1.15%
=========================================  ======================  =============================================

The ECO's own record (``runs/2026-12-21-eco-engine-status.rst``) has the patch, the method, the targets and every
failed attempt; the release record (``runs/2026-12-21-release-1.1.rst``) has the runs' verdict lines.

What 1.1 does not sign off
~~~~~~~~~~~~~~~~~~~~~~~~~~

Everything in release 1.0's list below still holds. Beyond it:

- The bench checks each ``ENGINE_STATUS`` read from the ports against a window of cycles, since the sign-off bench
  may not reach inside the design; the exact cycle is checked only by the probe of ``make test-assertions-eco``.
- The open flag's term in the status cannot be told apart at any port in this design, since a bad header's and a
  long packet's trailers wait for their input TLAST. A copy of the RTL without it passes every run.
- The fullest lane that a source can build reaches 32 packets in flight; no run reaches 33 to 38, the bound that
  sets the count's width.
- The ECO moved the wires of 1,135 nets beside the 572 whose pins changed; the incremental router gives no way to
  hold them.
- The ECO's incremental global route ended with 58 gcell edges over their adjusted capacity (by 59 tracks, all
  with free tracks), where release 1.0's routing stage ended with 14. Detailed routing cleared them to no
  violation, and the sign-off DRC found none.

Open items of 1.1
~~~~~~~~~~~~~~~~~

- Release 1.0's open items below stand, but for the two about the partition views' derate and the +54 ps
  minimum-period check at ``u_lane0/clk``, which a check has settled: the views hold the 5% once and the top derates
  their delays alone, and the +54 ps is the lane's own worst path as the view was written
  (``runs/2026-12-21-partition-view-derate.rst``, integration notes, section Derates in the views).
- The working build's whole sign-off run of the ECO mixed two versions of the bench in its mutants, since the bench
  changed while it ran; the release build's run did not.

Release 1.0
-----------

Release 1.0 of Maoming-ROT is commit a635f81. It is the block as chip integration receives it: the RTL, frozen
at 1c92c13, the three levels laid out to GDS from it, their sign-off configurations and limits, the hand-off views
that ``make handoff`` writes, and the documents that describe and check them. Commits after it changed
documents, records, the CI script and the top's grid script, whose grid came out byte for byte the same.

Contents
~~~~~~~~

=====================================  ==================================================================
part                                   where
=====================================  ==================================================================
RTL, one module per file               ``rtl/``, frozen at 1c92c13
reference model and test vectors       ``model/``, ``tests/cases/``
testbenches                            ``tb/``
memories (context SRAM, tile bank)     ``macros/``
constraints of each level and mode     ``constraints/``
layout scripts and their make rules    ``flow/``, with the tools' own options in ``tools/``
sign-off configurations and limits     ``signoff/``
hand-off views                         ``make handoff``, into ``build/handoff/`` with its manifest
specification, interface, review       ``doc/spec.rst``, ``doc/interface.rst``, ``doc/design_review.rst``
integration notes                      ``doc/integration.rst``
project checks                         ``doc/checks.rst``, ``scripts/``
run records                            ``runs/``
=====================================  ==================================================================

What was run
~~~~~~~~~~~~

From a clean clone of the release commit, at 4 threads:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - run
     - result
   * - ``make -j2 signoff``
     - SIGNOFF PASS for rot_lane (29 checks passed), rot_buffer (29) and rot_top (30, with ``levels`` passing on
       both partitions' runs); the scan shift simulation, the four-state reset check, the channel and SLVT
       checks and flat timing pass
   * - ``make place-rot_lane place-rot_buffer``
     - the partitions' floorplan checks pass (utilization 55.1% and 56.0% placed with the tree and hold
       allowances, target 56% within a point)
   * - ``signoff run --release``, each level
     - SIGNOFF PASS for rot_lane, rot_buffer and rot_top
   * - ``make handoff``
     - every view written, with its manifest
   * - ``make test``, through the CI script on a clean clone with an empty home folder
     - pass, in 21 minutes

The release record (``runs/2026-12-21-release-1.0.rst``) gives each run's verdict lines. The figures:

=========================================  ================================================================
figure                                     release 1.0
=========================================  ================================================================
setup slack at SS, func                    lane +67.3 ps, buffer +136.8 ps, top +32.5 ps, flat +21.8 ps
hold slack at FF, func                     lane +8.9 ps, buffer +11.6 ps, top +8.6 ps, flat +8.8 ps
partition clock arrivals                   within 7.3 ps (SS) and 12.5 ps (FF) in flat timing
throughput                                 8,202 cycles a tile (limit 8,300)
bank read latency                          6 cycles, every bank to every lane in the bench and at the
                                           farthest bank of every lane in flat timing (limit 8)
cells as placed                            108,979 flat; 16 SRAMs
utilization                                lane 56.4%, buffer 55.7%
channels                                   7.992 um and 5.400 um (limit 8 um)
SLVT share                                 lane 0.53%, buffer 0.15%, top 2.77%, flat 1.13% (limit 25%)
static drop, VDD and VSS                   lane 0.24% and 0.23%, buffer 0.37% and 0.35% (limit 0.5%), top grid
                                           1.87% and 1.64% (limit 2.5%)
die area                                   lane 6,736 um2, buffer 13,465 um2, top 55,109 um2, each within its
                                           outline at RTL freeze
views against flat timing                  setup up to 8.9 ps, hold up to 7.1 ps apart at the lane-buffer ports
=========================================  ================================================================

Figures through the SRAMs (timing, power, drop) are estimates, since both memories have typical views only.

What was not run or not judged
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Antenna rules: the kit has none, and the sign-off command judges none.
- Device-level LVS: the kit has no LVS deck. The sign-off command traced the GDS's metal and vias to the cells'
  pins and extracted no device. The partitions are traced to their pins at the top and not checked inside there;
  each partition's own run checks it.
- The SRAMs have a typical Liberty view alone and no layout. Every timing figure through them carries a 10%
  derate at every corner and is an estimate, as are power and static drop, which use the banks' and context
  SRAMs' allowances (4 mW and 3 mW each). Their cells are empty in the GDS.
- Crosstalk and dynamic drop are not analysed. Power comes from a simulation without cell delays, so glitch power
  is left out. Static drop is judged with ideal supplies at the bumps of the assumed package.
- Mode shift is judged as shift alone; scan capture timing is the functional mode's.
- No silicon exists. Nothing in this release has been measured on a chip.

Open items
~~~~~~~~~~

- The top's global route ends with 14 gcell edges over their adjusted capacity, all with free tracks, before
  detailed routing, which clears them. The cause is the crowding of the south row channel at lane 2's buffer
  port; sixteen layouts in ten kinds of attempt did not remove it (``runs/2026-12-21-top-congestion.rst``).
- The input stream's budget is nearly used: the top's worst setup path runs from ``s_axis_tdest`` into the
  dispatcher, +32.5 ps at sign-off and +21.8 ps flat.
- The buffer's control mutants are 14 of 20 (70%) with the top-level bench alone, which binds at a release, just
  at the bar. The six survivors change only buffer port values that a lane ignores.
- The two rails are not quite alike at the buffer: the top's core grid of M7 straps crosses it 0.644 um (VDD) and
  1.284 um (VSS) off its middle, and VDD reads 0.23 points worse.
- The top's minimum-period check at ``u_lane0/clk`` has +54 ps at SS, which the lane's own run does not explain;
  it passes and was not looked into.
- The partition views may be derated twice at the top, by their own 5% and the top's; not checked. If so, the
  error is on the safe side.
- The flat timing reports give the bank read stage by stage with setup slack alone, and name the lane
  placements by instance.
- The pending list of the sign-off configurations is empty.
