Runs
====

Each row is one run that built or judged a level. Figures are at SS for setup and FF for hold unless the row says
otherwise; hold before the clock tree is not judged. Records of the runs that decided something are beside this
file.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - first synthesis
     - 233cabd
     - rot_lane
     - synthesis
     - +4 (estimate)
     - 0
     - n/a
     - n/a
     - n/a
     - 2,942.9 cells and macros
   * - first synthesis
     - 233cabd
     - rot_buffer
     - synthesis
     - +17 (estimate)
     - 0
     - n/a
     - n/a
     - n/a
     - 6,581.3 cells and macros
   * - first synthesis
     - 233cabd
     - rot_top
     - synthesis
     - +91 (estimate)
     - 0
     - n/a
     - n/a
     - n/a
     - 2,490.4 own cells
   * - partition placement
     - 233cabd
     - rot_lane
     - global route
     - 0 (worst +83.1)
     - 0
     - n/a
     - 0
     - n/a
     - core 6,298.2
   * - partition placement
     - 233cabd
     - rot_buffer
     - global route
     - 0 (worst +94.9)
     - 0
     - n/a
     - 0
     - n/a
     - core 12,895.4
   * - top placement
     - a956e74
     - rot_top
     - global route
     - -945.4 (scan_en only)
     - -1,291,660
     - n/a
     - 368
     - n/a
     - die 331.99 x 166.00 um
   * - partition sign-off
     - 35d9c14
     - rot_lane
     - GDS, sign-off OPEN
     - +67.3
     - 0
     - +8.9
     - 0
     - 0
     - core 6,300.9
   * - partition sign-off
     - 35d9c14
     - rot_buffer
     - GDS, sign-off OPEN
     - +136.8
     - 0
     - +11.6
     - 0
     - 0
     - core 12,910
   * - top sign-off, run 1
     - 13634b4
     - rot_top
     - GDS, sign-off FAIL (crossings, slack, ir, record)
     - +39.4
     - 0
     - -1.3
     - 0
     - 0
     - die 331.99 x 166.00 um
   * - top sign-off, run 2
     - b56d76f
     - rot_top
     - GDS, sign-off FAIL (crossings, drc, record)
     - +59.7
     - 0
     - +10.3
     - 0
     - 60
     - die 331.99 x 166.00 um
   * - top sign-off, run 3
     - cdd27b4
     - rot_top
     - GDS, sign-off OPEN (levels) once two stale pending rows are removed
     - +54.6
     - 0
     - +13.5
     - 0
     - 0
     - die 331.99 x 166.00 um
   * - global route, 100 rounds
     - cdd27b4 (its tree stage), scratch script
     - rot_top
     - global route only
     - n/a
     - n/a
     - n/a
     - 34 (58 with the stock number of rounds)
     - n/a
     - die 331.99 x 166.00 um
   * - global route without the ring data nets
     - cdd27b4 (its tree stage), scratch script
     - rot_top
     - global route only, diagnostic
     - n/a
     - n/a
     - n/a
     - 35, none left under the buffer
     - n/a
     - die 331.99 x 166.00 um
   * - clean build, stopped
     - 1469f1a
     - all levels
     - stopped after the lane's sign-off, to mend the top's picture rule first
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - buffer mutants, top-level bench alone
     - 00cf141, scratch configuration
     - rot_buffer
     - mutants only, FAIL
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - control 12 of 20 (60%)
   * - buffer mutants, top-level bench alone
     - f29f561, scratch configuration
     - rot_buffer
     - mutants only, PASS
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - control 14 of 20 (70%)
   * - drop fed at bumps
     - 00cf141 layout, scratch configuration
     - rot_top
     - ir only, FAIL
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 3.99% VDD, 3.98% VSS
   * - drop fed at bumps, without the partitions' reports
     - trial A and B layouts
     - rot_top
     - ir only, discarded: no load on the partitions
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 0.49% / 0.56% (A), 0.36% (B)
   * - ring pin trial
     - ca2b300 with the ring pins moved, not committed
     - rot_top
     - routed, not judged
     - +48.3
     - 0
     - +9.4
     - 49 at global route, 88 after repair
     - 0 router violations
     - die 331.99 x 166.00 um
   * - clean build
     - 00cf141
     - rot_lane
     - GDS, sign-off OPEN (design, a fault of the command)
     - +67.3
     - 0
     - +8.9
     - 0
     - 0
     - core 6,300.9
   * - clean build
     - 00cf141
     - rot_buffer
     - GDS, sign-off OPEN (design, a fault of the command)
     - +136.8
     - 0
     - +11.6
     - 0
     - 0
     - core 12,909.9
   * - clean build
     - 00cf141
     - rot_top
     - GDS, sign-off OPEN (levels)
     - +54.6
     - 0
     - +13.5
     - 34 at global route, 29 after repair, all with free tracks; 0 after detailed route
     - 0
     - die 331.99 x 166.00 um
   * - grid trial A (M8, M9 at 5.4 um)
     - d4d3bec with the straps changed, not committed
     - rot_top
     - routed, drop 2.32% / 3.34% fed at bumps
     - +33.8 (flow)
     - 0
     - +15.3 (flow)
     - 38 at global route, 36 after repair
     - 0 router violations
     - die 331.99 x 166.00 um
   * - grid trial B (M7 too)
     - d4d3bec with the straps changed, not committed
     - rot_top
     - routed, drop 2.17% / 2.93% fed at bumps
     - +67.8 (flow)
     - 0
     - +9.7 (flow)
     - 200 at global route, 204 after repair
     - 0 router violations
     - die 331.99 x 166.00 um
   * - grid trial D (M8, M9 of 2 um at 6 um)
     - d4d3bec with the straps changed; settings committed at b84bdf2
     - rot_top
     - routed, drop 2.14% / 2.59% fed at bumps, DRC and routing checks pass
     - +64.0 (flow)
     - 0
     - +11.0 (flow)
     - 30 at global route, 30 after repair
     - 0
     - die 331.99 x 166.00 um
   * - grid trial C (M7 over the buffer alone)
     - d4d3bec with the grid changed, not committed
     - rot_top
     - stopped at the grid stage (PSM-0069)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - clean build, stopped
     - a6f86fc
     - all levels
     - stopped after the partitions' sign-off, to take the wider straps of trial D
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - clean build with bump feed
     - 76a587b (figures recorded at 7f9afa2)
     - rot_lane, rot_buffer
     - GDS, sign-off OPEN (design), as at 00cf141
     - +67.3, +136.8
     - 0
     - +8.9, +11.6
     - 0
     - 0
     - as at 00cf141
   * - clean build with bump feed
     - 76a587b (figures recorded at 7f9afa2)
     - rot_top
     - GDS, sign-off OPEN (ir, levels)
     - +74.8
     - 0
     - +13.0
     - 30 at global route, 30 after repair, all with free tracks; 0 after detailed route
     - 0
     - die 331.99 x 166.00 um

   * - partition design item
     - b0dae17, on the layouts of 76a587b
     - rot_lane, rot_buffer
     - design, bench, gatesim, coverage and mutants pass
     - as at 76a587b
     - as at 76a587b
     - as at 76a587b
     - as at 76a587b
     - as at 76a587b
     - as at 76a587b
   * - shared layout procedures
     - 0c14f55
     - rot_lane, rot_buffer, rot_top
     - GDS of the partitions, top to its clock balance; every database identical to 76a587b
     - +54.1, +58.4, +64.0 (flow)
     - 0
     - +8.8, +12.3, +11.0 (flow)
     - as at 76a587b
     - not run
     - as at 76a587b
   * - top grid trials (scratch)
     - on 7909e6a to e62c40a
     - rot_top
     - sign-off ``ir`` only, partitions at 52.41 and 10.99 mW
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - drop 1.77%/1.44% and 1.87%/1.64% (VDD/VSS)
   * - top congestion attempts (scratch)
     - on 7909e6a to e62c40a
     - rot_top
     - routing, sixteen layouts in ten kinds of attempt
     - n/a
     - n/a
     - n/a
     - 16 to 535 after repair, none 0
     - three stopped with shorts
     - as at 76a587b
   * - clean build
     - e62c40a
     - rot_lane, rot_buffer
     - GDS, SIGNOFF PASS
     - +67.3, +136.8
     - 0
     - +8.9, +11.6
     - 0
     - 0
     - die 6,735.96 and 13,465.39 um2
   * - clean build
     - e62c40a (figures recorded at b931225)
     - rot_top
     - GDS, sign-off FAIL on ``record`` alone, then the top's whole run again at e113aaa
     - +32.5
     - 0
     - +8.6
     - 14 at global route, 14 after repair, all with free tracks; 0 after detailed route
     - 0
     - die 331.99 x 166.00 um
   * - buffer pin trials (scratch)
     - on 7909e6a and e62c40a's grid
     - rot_buffer
     - 0.544 um M6 pins: GDS, global route 1 edge over; 0.416 um: stopped at the clock tree stage
     - +50.4 (flow), not reached
     - 0
     - n/a, -13.6 at FF on placement estimates (53 ends, hold buffers at their cap)
     - 1, not reached
     - not run
     - as at 76a587b
   * - sign-off with ``--release`` on the clean build's layouts
     - a5dd42e, layouts of e62c40a
     - rot_lane, rot_buffer, rot_top
     - SIGNOFF PASS at all three
     - as at e62c40a
     - 0
     - as at e62c40a
     - as at e62c40a
     - 0
     - as at e62c40a
   * - release 1.0
     - a635f81
     - rot_lane, rot_buffer
     - GDS, SIGNOFF PASS, and PASS with ``--release``
     - +67.3, +136.8
     - 0
     - +8.9, +11.6
     - 0
     - 0
     - die 6,735.96 and 13,465.39 um2
   * - release 1.0
     - a635f81
     - rot_top
     - GDS, SIGNOFF PASS, and PASS with ``--release``; hand-off views written
     - +32.5
     - 0
     - +8.6
     - 14 at global route, 14 after repair, all with free tracks; 0 after detailed route
     - 0
     - die 331.99 x 166.00 um
   * - engine status ECO, working build, 10 layouts (``runs/2026-12-21-eco-engine-status.rst``)
     - 0cb9d94 to c4920bd
     - rot_top_engine_status
     - layouts 1 to 3 stopped in the script; 4 routed; 5 and 6 failed hold and slew; 7 moved 6 released cells;
       8 failed parasitics, power and IR (names); 9 stopped; 10 SIGNOFF PASS on its second whole run
     - +31.6 (layout 10)
     - 0
     - +8.6
     - 58 at the incremental global route (layout 10), all with free tracks; 0 after detailed route
     - 0
     - die 331.99 x 166.00 um
   * - release 1.1
     - e020d25
     - rot_top (release 1.0's, rebuilt byte for byte)
     - GDS, SIGNOFF PASS
     - +32.5
     - 0
     - +8.6
     - 14 at global route, all with free tracks; 0 after detailed route
     - 0
     - die 331.99 x 166.00 um
   * - release 1.1
     - e020d25
     - rot_top_engine_status
     - ECO to GDS, SIGNOFF PASS, and PASS with ``--release``; hand-off views written
     - +31.6
     - 0
     - +8.6
     - 58 at the incremental global route, all with free tracks; 0 after detailed route
     - 0
     - die 331.99 x 166.00 um
   * - ECO configuration, mutants only, working build (``runs/2026-12-21-release-1.1.rst``)
     - 35dd3d0
     - rot_top_engine_status
     - mutants: 29 of 30 and 16 of 20 caught, release 1.0's five survivors, none in the new logic
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``make test`` through the CI script, clean clones (``runs/2026-12-21-release-1.1.rst`` for the first)
     - 35dd3d0, 606140a
     - all
     - pass in 36 minutes (beside a whole sign-off build) and in 24 minutes
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - release 1.1 rebuilt on a replaced machine (``runs/2026-12-21-release-1.1.rst``)
     - 35dd3d0
     - all four
     - every level and the ECO to GDS, SIGNOFF PASS on each, and PASS with ``--release``; hand-off views written
     - +31.6 (ECO top)
     - 0
     - +8.6
     - ECO: 58 at the incremental global route, all with free tracks; 0 after detailed route
     - 0
     - die 331.99 x 166.00 um
   * - 1 GHz trial (``runs/2026-12-21-grade-1ghz-trial.rst``)
     - 7cfed45
     - rot_lane_1ghz, rot_buffer_1ghz
     - routed with views
     - +53.3 (lane), +72.2 (buffer), router
     - 0
     - +11.7, +12.1 (router)
     - 0
     - 0
     - released cores
   * - 1 GHz trial, top (``runs/2026-12-21-grade-1ghz-trial.rst``)
     - 7cfed45
     - rot_top_1ghz
     - routed
     - -7.0 (router)
     - -69.4
     - +13.2 (router)
     - 76 at the routing stage
     - 0
     - die 331.99 x 166.00 um
   * - 1 GHz partitions, ``scan_en`` with four periods, whole sign-off with ``--record``
       (``runs/2026-12-21-grade-1ghz-closure.rst``)
     - 1445ba5
     - rot_lane_1ghz, rot_buffer_1ghz
     - GDS, SIGNOFF PASS
     - +55.1 (lane), +136.7 (buffer)
     - 0
     - +10.3, +11.9
     - 0
     - 0
     - utilization 56.4%, 55.2%
   * - 1 GHz top, layouts x0 to p3 (``runs/2026-12-21-grade-1ghz-closure.rst``)
     - 1445ba5 to 8562107, scratch settings
     - rot_top_1ghz
     - routed
     - -32.3 to +12.4 (router)
     - down to -1,133.7
     - +1.2 to +7.7 (router)
     - 30 to 81 at the routing stage
     - 0
     - die 331.99 x 166.00 um
   * - 1 GHz top, register file in the north row channel (``runs/2026-12-21-grade-1ghz-closure.rst``)
     - 8562107, scratch settings
     - rot_top_1ghz
     - global route of the routing stage
     - -238.8 (tree stage)
     - -7,312.8
     - +10.8 (tree stage)
     - 198
     - n/a
     - die 331.99 x 166.00 um
   * - 1 GHz top, crossing streams and ring bus on M6 and M7, layouts a3-1 to a3-5
       (``runs/2026-12-21-grade-1ghz-closure.rst``)
     - 15951ea, scratch scripts
     - rot_top_1ghz
     - routing stage; a3-1 with shorts, a3-5 stopped in detailed routing
     - -17.6 to -2.1 after detailed routing (router), +11.4 to +22.6 after repair
     - down to -32.6 after detailed routing
     - -7.4 to +8.8 (router)
     - 27 to 60 at the routing stage
     - a3-1 left shorts
     - die 331.99 x 166.00 um
   * - 1 GHz top, adopted layout, whole sign-off with ``--record`` (``runs/2026-12-21-grade-1ghz-closure.rst``)
     - 8562107
     - rot_top_1ghz
     - GDS with the timing ECO, SIGNOFF PASS; flat timing and project checks pass
     - +22.9 (+17.9 router, +15.3 flat)
     - 0
     - +10.2 (+10.3 flat)
     - 30 at the routing stage, all in the south row channel; 0 after detailed route
     - 0
     - die 331.99 x 166.00 um
   * - release 1.1 rebuilt by the generalized scripts, layouts only (``runs/2026-12-21-grade-1ghz-release-build.rst``)
     - cdab1aa
     - rot_lane, rot_buffer, rot_top, the ECO's top
     - GDS; every recorded digest equal, every GDS equal by XOR
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - the released outlines
   * - ``signoff run --release`` on the grade, working build (``runs/2026-12-21-grade-1ghz-release-build.rst``)
     - 1445ba5 and 8562107 layouts
     - rot_lane_1ghz, rot_buffer_1ghz, rot_top_1ghz
     - SIGNOFF PASS, 29, 29 and 30 checks
     - +55.1, +136.7, +22.9
     - 0
     - +10.3, +11.9, +10.2
     - n/a
     - 0
     - the released outlines
   * - ``make -j2 signoff THREADS=4`` from a clean clone beside the locked limits
       (``runs/2026-12-21-grade-1ghz-release-build.rst``)
     - 4a28f6c
     - all seven configurations of both grades
     - GDS and whole runs, SIGNOFF PASS on each in 3 hours 8 minutes; checks and flat timing pass on every top
     - as in the working builds
     - 0
     - as in the working builds
     - grade top 30 at the routing stage, 0 after detailed route
     - 0
     - the released outlines
   * - release 1.2 build: ``make -j2 signoff THREADS=4`` from a clean clone beside the locked limits
       (``runs/2026-12-21-grade-1ghz-release-build.rst``)
     - 15951ea
     - all seven configurations of both grades
     - GDS and whole runs, SIGNOFF PASS on each in 2 hours 43 minutes; checks and flat timing pass on every top;
       release 1.1's digests equal and GDS equal by XOR; the grade's layouts equal to the working build's
     - as in the working builds
     - 0
     - as in the working builds
     - grade top 30 at the routing stage, 0 after detailed route
     - 0
     - the released outlines
   * - release 1.2 build: ``signoff run --release`` on the grade and ``make -j2 handoff THREADS=4``
       (``runs/2026-12-21-grade-1ghz-release-build.rst``)
     - 15951ea
     - rot_lane_1ghz, rot_buffer_1ghz, rot_top_1ghz; hand-off of both grades
     - SIGNOFF PASS, 29, 29 and 30 checks; 54 views for each grade with its manifest
     - +55.1, +136.7, +22.9
     - 0
     - +10.3, +11.9, +10.2
     - n/a
     - 0
     - the released outlines
   * - ``make test`` through the CI script on clean clones with an empty home folder
     - 0ef4f2f and 96d5fb4
     - every level of both grades, function, early and mutants
     - pass, 701 s beside the release build, and 648 s alone
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``make test`` through the CI script on clean clones with an empty home folder
     - 45b8c4b and 3db208d
     - every level of both grades, function, early and mutants
     - pass, 1,453 s beside a release build and a sign-off run, and 700 s beside a release build
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - release 1.3 grade with spare islands, whole sign-off runs with ``--record``
     - 0031a39 (layout scripts of 253466c)
     - rot_lane_1ghz, rot_buffer_1ghz, rot_top_1ghz
     - SIGNOFF PASS each
     - +78.1, +134.2, +40.5
     - 0
     - +0.3, +11.8, +9.6
     - top 34 at the first global route, 27 gcells after repair
     - 0
     - spares 40.1, 22.1 and 52.3 um2
   * - fourth attempt at the top's overflow, scratch layouts a4-0 to a4-28 (release 1.2's partitions)
     - 15951ea with scratch steps
     - rot_top_1ghz
     - routing stage repair; a4-14 and a4-24 to detailed routing
     - -225.4 (a4-3) to +37.1 after repair; a4-24 +18.3 routed
     - n/a
     - +5.3 to +12.1 after repair; a4-24 +6.9 routed
     - 5 to 267 at the first global route, best 5 and 6 (a4-25, a4-24)
     - 0 (a4-14, a4-24)
     - n/a
   * - south row channel trial (``make trial-south-channel``) and lane gate variants t1, t2
     - 253466c
     - rot_top_1ghz_south
     - routing stage repair; t2 to the timing ECO
     - +21.4 after repair; t2 +12.3 final
     - 0
     - +11.4; t2 +12.3 final
     - 7 at the first global route, 6 gcells after repair; t1 146, t2 15
     - n/a
     - n/a

   * - release 1.3 grade rebuilt on a replaced machine, whole sign-off runs
     - 079f752 (top at 42b32b6)
     - rot_lane_1ghz, rot_buffer_1ghz, rot_top_1ghz
     - SIGNOFF PASS each; databases equal to release 1.3's digests
     - +78.1, +134.2, +40.5
     - 0
     - +0.3, +11.8, +9.6
     - not read
     - 0
     - spares 40.1, 22.1 and 52.3 um2
   * - ``make test`` through the CI script on a clean clone with an empty home folder
     - db7413e and 8d1ebaf
     - every level of both grades, function, early and mutants
     - pass, 686 s beside the rebuild, and 550 s alone
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - release 1.4 partitions, ``scan_en`` timed in mode shift, whole sign-off runs (``--record``, then again
       without it after make had written the GDS files anew)
     - c75b5f6
     - rot_lane, rot_buffer, rot_lane_1ghz, rot_buffer_1ghz
     - SIGNOFF PASS each, 29 checks with the record; layouts equal to release 1.1's and 1.3's digests
     - +67.3, +136.8, +78.1, +134.2
     - 0
     - +8.9, +11.6, +0.3, +11.8
     - n/a
     - 0
     - as released
   * - release 1.0's top with ``scan_en`` timed and the ring clock's bound, whole run
     - f471b90
     - rot_top
     - SIGNOFF PASS; layout equal to release 1.1's digests
     - +32.5
     - 0
     - +8.6
     - 14 edges (routing stage)
     - 0
     - as released
   * - ECO top with the core request's arming, whole runs
     - a33bbaf
     - rot_top_engine_status
     - first FAIL on frozen (arming flops renamed), then FAIL on levels (partition GDS written anew after their
       runs), then SIGNOFF PASS (30 checks)
     - +34.7
     - 0
     - +8.5
     - 46 edges (incremental route)
     - 0
     - 457 cells added, 64 removed
   * - grade top laid out again with the arming, whole runs
     - a33bbaf
     - rot_top_1ghz
     - first FAIL on electrical (``m_axis_tready`` unbuffered), then FAIL on DRC and LVS (stale GDS), one run
       killed by the machine's memory, then SIGNOFF PASS (29 checks)
     - +14.2
     - 0
     - +10.9
     - 48 edges, 47 gcells after repair
     - 0
     - 12,347 synthesized cells
   * - the three tops again, the ring clock's ``scan_en`` bound on its scan enable pins; whole runs, then
       ``--release`` on the ECO top and the grade's top
     - 8e63eab
     - rot_top, rot_top_engine_status, rot_top_1ghz
     - SIGNOFF PASS (30), SIGNOFF PASS (31), SIGNOFF PASS (30), record included; ``--release`` SIGNOFF PASS (30) and (31)
     - +32.5, +34.7, +14.2
     - 0
     - +8.6, +8.5, +10.9
     - as above
     - 0
     - as above
   * - ``make test`` through the CI script on a clean clone with an empty home folder
     - b8fa3ca, 8e63eab and d600869
     - every level of both grades, function, early, mutants and the core request bench
     - b8fa3ca failed the early run of release 1.0's top (exceptions); 8e63eab passed in 750 s, d600869 in 517 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a

For the top's sign-off runs 1 to 3 the overflow column gives the count after detailed routing. Run 3's global
route ended with 28 gcell edges over their adjusted capacity, all with free tracks; runs 1 and 2 were not read for
it. The global route record has the analysis.
