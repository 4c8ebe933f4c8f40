# Maoming-ROT

Maoming-ROT is the halftone tile rotation codec of an inkjet press controller. It takes 128 x 128 bilevel tiles,
coded as generic regions with template 2 and the MQ arithmetic coder of ITU-T T.88, from the page DMA, decodes
them, turns them by 0, 90, 180 or 270 degrees clockwise and codes them again for the head formatter. It is built
in ASAP7 for 850 MHz at the slow corner, as one top level (`rot_top`) around four lane partitions (`rot_lane`,
each an MQ decoder and encoder with two context SRAMs and strip buffers) and one buffer partition (`rot_buffer`,
eight tile banks with the crossbars and the rotation). A 1 GHz speed grade of the same design is built beside it
(`rot_lane_1ghz`, `rot_buffer_1ghz`, `rot_top_1ghz`).

![rot_top after routing](doc/images/rot_top_final.png)

The routed top: four lanes at R0, MY, MX and R180 around the buffer partition, the dispatcher west of it and the
merger east of it in the middle row (release 1.0, commit a635f81). The routed partitions are in `doc/images/`.

**Release 1.1, commit e020d25: signed off at every level.** Release 1.1 adds the read-only register
`ENGINE_STATUS` (0x1A), which tells the controller which lanes have a packet in flight and when the engine is
idle, as a functional ECO on release 1.0's routed top. The partitions and the release 1.0 databases are unchanged:
`rtl/` and `tb/` still build release 1.0, and the change is a pair of patches in `eco/engine_status/`. From a clean
checkout of e020d25, `make signoff` rebuilt every level, release 1.0's top and the ECO's top, and ran the sign-off
command whole on each. Every run ended SIGNOFF PASS: `rot_lane`, `rot_buffer`, `rot_top` (release 1.0's top,
with the figures of release 1.0) and `rot_top_engine_status` (the ECO's top, with `frozen` against the released
routed top and `equiv` against the patched synthesis). `signoff run --release` on the ECO's configuration also
ended SIGNOFF PASS, and the project's checks and flat timing pass on the ECO's top (`doc/release.rst`,
`runs/2026-12-21-release-1.1.rst`, `runs/2026-12-21-eco-engine-status.rst`).

![the ECO's new cells](doc/images/rot_top_eco_east.png)

The east end of the ECO's middle row with routing hidden: the new cells (green) sit at the merger region's west
edge beside the buffer, and the merger's own cells are not drawn (the ECO as laid out in release 1.4).

What the ECO's top changes from release 1.0's, as laid out in release 1.4 with the core request's mend:

| | release 1.0 | ECO's top (release 1.4) |
|---|---|---|
| function | no `ENGINE_STATUS`; 0x1A answers "no such register"; a core request high at the core's reset release is taken | `ENGINE_STATUS` at 0x1A, and the core takes only a request seen low since its reset (`doc/interface.rst`) |
| top's cells, flat count | 108,979 | 109,372 (457 added, 64 removed) |
| nets rerouted | n/a | 1,718 (588 with changed pins, the rest moved by the router) |
| released cells moved or resized | n/a | 0 and 0 |
| top setup at SS / hold at FF | +32.5 ps / +8.6 ps | +34.7 / +8.5 ps |
| flat setup at SS / hold at FF | +21.8 ps / +8.8 ps | +22.9 ps / +8.8 ps |
| top grid drop, VDD / VSS | 1.87% / 1.64% | 1.87% / 1.64% |
| DRC / LVS at sign-off | pass / pass | pass / pass |
| scan chain 19 | 3,171 flops | 3,208 flops |

What is not signed off: the top's global route still ends with gcell edges over their adjusted capacity before
detailed routing, which clears them (14 in release 1.0's routing stage, 58 in the ECO's incremental route); timing, power and drop through the SRAMs rest on typical-only views and are
estimates; the kit has no antenna rules and no device-level LVS deck; no silicon exists. The open items are listed
below and in `doc/release.rst`.

**Release 1.2, commit 15951ea: a 1 GHz speed grade of release 1.1, signed off at every level.** The grade
builds release 1.1's function, with `ENGINE_STATUS` in the top from its synthesis on, in the released outlines,
pins and caps at a 1.000 ns core clock, as `rot_lane_1ghz`, `rot_buffer_1ghz` and `rot_top_1ghz`. Release 1.1
stays as released, and make still builds it. From a clean checkout of 15951ea, `make -j2 signoff` (2 hours 43
minutes) gave SIGNOFF PASS for all three grade levels and again for `rot_lane`, `rot_buffer`, `rot_top` and
`rot_top_engine_status` with release 1.1's figures (its recorded digests equal, its GDS files equal by XOR);
`signoff run --release` gave SIGNOFF PASS on each grade configuration, flat timing and every project check pass on
the grade's top, and `make handoff` delivered both grades' views, each with its manifest. The grade is not signed
off on one rule of the flow: the top's global route ends with 30 gcell edges over capacity before detailed
routing, which clears them; three attempts missed it, and it stands as a row of `signoff/pending` with its cause.
The grade's settings, constraints and records are in `flow/*_1ghz*.tcl`, `constraints/*_1ghz/`,
`signoff/*_1ghz*.toml` and `runs/2026-12-21-grade-1ghz-*.rst`, the specification's section 1 GHz speed grade
gives its budgets, and the release notes (`doc/release.rst`) what it adds to 1.1.

**Release 1.3, commit 71cdfcb: the 1 GHz grade with spare cells at every level.** Each grade level carries
islands of spare cells on a planned grid (20 in a lane, 11 in the buffer, 26 at the top), fixed and tied within
each island, so that a later fix can be made in the metal and via layers alone; a list of the spares of each
level is handed off with the grade's views. The function, RTL, clocks, budgets and outlines are release 1.2's, and
release 1.1 stays as released. Releases 1.2 and 1.3 rebuild from their own commits, 15951ea and 71cdfcb, against
`runs/release-1.2.sha256` and `runs/release-1.3.sha256`. The top's global route overflow stays open after a
fourth attempt (best 7 edges, not adopted). The release notes (`doc/release.rst`), the specification's section
Spare cells, the integration notes' section Spare cells and `runs/2026-12-22-release-1.3.rst` give the details.

**Release 1.4, commit 8e63eab: the core request across resets, and `scan_en` timed at sign-off.** The core
registers now take a ring request only after they have seen it low since their own reset ended, so a write that
the ring answers with status 01 is never performed and the ring node's state before its own reset is never taken
as an access (interface, section Resets). The mend is a patch applied after release 1.1's
(`eco/core_request/`), so `rtl/` still builds release 1.0; the core request bench (`tb/core_request/`) fails
without it and passes with it. Mode `shift` no longer holds `scan_en` by case analysis, so sign-off times it from
its port at every level. Release 1.1's ECO was run again on release 1.0's routed top with both patches, and the
grade's top was laid out again from its synthesis; the partitions and release 1.0's top are unchanged, byte for
byte. Every configuration ended SIGNOFF PASS in its whole run, the ECO's top and the grade's three levels also
with `--release`, with flat timing and the project's checks on all three tops, and `make handoff` delivered both
grades' views (`runs/2026-12-23-release-1.4.rst`). The grade's top's global route overflow is open, with more edges
than release 1.3's layout (48 against 34).

![the 1 GHz grade's routed top](doc/images/rot_top_1ghz_final.png)

The 1 GHz grade's routed top: the same outline, partitions and pins as release 1.1 (layout of release 1.4).

![the spare islands of the grade's top](doc/images/rot_top_1ghz_spares.png)

The top's 26 spare islands (green) with routing and other cells hidden; the south row channel between x = 60 and
160 um is kept free of islands (layout of release 1.4). The lane's islands are in `doc/images/rot_lane_1ghz_spares.png`.

## Targets and results, 1 GHz grade

All figures are from the grade's whole sign-off runs on release 1.4's layouts in the working build (the top at
8e63eab, the partitions on c75b5f6's files), with flat timing and the project's checks on the same layouts
(`runs/2026-12-23-release-1.4.rst`). The partitions' layouts
are release 1.3's, byte for byte.

| target | limit | measured |
|---|---|---|
| sign-off, each level | SIGNOFF PASS | lane PASS, buffer PASS, top PASS in whole runs with the spares in, and with `--release` |
| core clock at SS (0.63 V, 100 C), 5% OCV, 35 ps uncertainty | 1.000 ns (1 GHz) | setup slack lane +78.1 ps, buffer +134.2 ps, top +14.2 ps; flat +7.7 ps (estimate) |
| hold at FF, 8 ps uncertainty | no negative slack | lane +0.3 ps, buffer +11.8 ps, top +10.9 ps; flat +6.7 ps |
| `scan_en` in mode shift, 10 ns | timed from its port: 6 ns budget at a partition, 5 ns at the top | setup slack at SS lane +3,389.7 ps, buffer +3,414.6 ps, top +3,768.3 ps; hold within each mode's passing hold |
| partition clock arrivals (design review R4) | within 20 ps | within 16.3 ps at SS and 10.8 ps at FF in flat timing |
| engine throughput (128 x 128 tile) | at most 8,300 cycles a tile | 8,202 cycles (bench `workload`), 8.2 us a tile |
| bank read latency, bench and flat timing at 1 GHz | at most 8 cycles, equal | 6 cycles for all 32 lane/bank pairs in the bench, 6 cycles at every lane's farthest bank in flat timing |
| die area at each level | the released outline | lane 6,736 um2, buffer 13,465 um2, top 55,109 um2, the released dies |
| utilization of each partition, spares counted | at most 58% (release 1.1: 56%) | lane 56.1%, buffer 56.1% placed with allowances; 56.9% and 55.3% at sign-off |
| spare islands | about 2% of synthesized cells, every logic cell within 30 um (50 um in the top's south band) | lane 20 islands, 305 cells, 40.1 um2, worst 17.4 um; buffer 11, 168, 22.1 um2, 26.2 um; top 26, 397, 52.3 um2, 27.8 um and 49.1 um in the band |
| plain channels between partitions | at most 8 um | 7.992 um and 5.40 um |
| SLVT share | at most 25% of cells at every level | lane 0.21%, buffer 0.02%, top 3.79%, whole design 1.23% |
| static IR drop inside each partition | 0.5% a rail | lane 0.28% (VDD) and 0.27% (VSS), buffer 0.43% and 0.41% (estimate) |
| static IR drop, top grid, fed at the bumps | 2.5% a rail | 2.20% (VDD) and 1.93% (VSS), worst at the buffer (estimate) |
| power in the workload at 1 GHz | none | lane 13.04 mW, buffer 61.58 mW, top run 117.9 mW (estimates; banks at 4.71 mW, context SRAMs at 3.53 mW) |
| partition view margin | router's setup at SS at least +20 ps when the views are written | lane +71.3 ps, buffer +104.5 ps |
| top's global route before detailed routing | no edge over capacity | not met: 48 edges over at the routing stage's first global route, 47 gcells after repair, 37 of them in the south row channel; detailed routing clears them (release 1.3's layout: 34 and 27). The fourth attempt's best structure gave 7 on release 1.2's base (`make trial-south-channel`) but leaves slew misses; a row of `signoff/pending` |

## Targets and results, release 1.1's function at 850 MHz

The partitions' figures are from their whole sign-off runs in release 1.4's working build (c75b5f6's files), on
layouts equal to release 1.1's; the top-level figures are the ECO's top as laid out and signed off at 8e63eab,
which is what the hand-off delivers (`runs/2026-12-23-release-1.4.rst`). Rows that name another build say so.
Release 1.0's top, rebuilt beside them, has release 1.0's figures.

| target | limit | measured |
|---|---|---|
| sign-off, each level | SIGNOFF PASS | lane PASS, buffer PASS, release 1.0's top PASS, the ECO's top PASS, in the whole runs; the ECO's top also with `--release` |
| core clock at SS (0.63 V, 100 C), 5% OCV, 35 ps uncertainty | 1.176 ns (850 MHz) | setup slack lane +67.3 ps, buffer +136.8 ps, top +34.7 ps; flat across both levels +22.9 ps (estimate) |
| hold at FF, 8 ps uncertainty | no negative slack | lane +8.9 ps, buffer +11.6 ps, top +8.5 ps; flat +8.8 ps |
| `scan_en` in mode shift, 10 ns | timed from its port: 6 ns budget at a partition, 5 ns at the top | setup slack at SS lane +3,614.3 ps, buffer +3,604.8 ps, top +4,050.8 ps; hold within each mode's passing hold |
| partition port hold budget (design review R4) | partition clock arrivals within 20 ps | within 10.0 ps at SS and 13.0 ps at FF in flat timing (7.3 and 12.5 ps in release 1.0) |
| engine throughput (128 x 128 tile) | at most 8,300 cycles a tile | 8,202 cycles (bench `workload`) |
| bank read latency in the bench, request register to data register | at most 8 cycles, equal for every bank and lane | 6 cycles for all 32 lane/bank pairs (latency bench, part of `make test`) |
| bank read latency in flat timing, farthest bank | at most 8 cycles | 6 cycles for every lane (estimate) |
| cells as placed | about 111,000 | 109,372, counted flat with every lane instance (lane 16,908, buffer 10,329, top 31,411) |
| SRAMs | 16 | 8 context SRAMs (two a lane), 8 tile banks in the buffer |
| utilization of each partition | 56% | lane 56.4%, buffer 55.7% as routed (release 1.1 build) |
| plain channels between partitions | at most 8 um | 7.992 um between the lanes, 5.40 um above and below the buffer |
| SLVT share | at most 25% of cells at every level | lane 0.53%, buffer 0.15%, top 2.79%, whole design 1.14% |
| routing layers | lane M5, buffer M6, top M7 | held by the routing check at sign-off |
| static IR drop inside each partition | 0.5% a rail | lane 0.24% (VDD) and 0.23% (VSS), buffer 0.37% and 0.35% (estimate) |
| static IR drop, top grid, fed at the bumps | 2.5% a rail | 1.87% (VDD) and 1.64% (VSS), worst at the buffer (estimate) |
| die area at each level | outline at RTL freeze | lane 6,736 um2 (162.00 x 41.58 um), buffer 13,465 um2 (187.49 x 71.82 um), top 55,109 um2 (331.99 x 166.00 um) |
| ECO: released cells moved or resized, ports, pins, outline, clock tree | none changed | none (the `frozen` check against release 1.0's routed top) |
| ECO: equivalence with the patched RTL's synthesis | every register and output | 6,510 registers, 106 outputs and 961 macro inputs proved equal |

Figures that rest on the SRAMs' typical-only views (timing of paths through them, power, IR drop) are estimates.
The records of the runs are in `runs/`, with the table of all runs in `runs/README.rst`.

## What is closed and what is open

Closed:
- Specification (`doc/spec.rst`), interface (`doc/interface.rst`) and design review table
  (`doc/design_review.rst`).
- Reference model (`model/`), which passes the coder test sequence of ITU-T T.88, Annex H.2, and the test
  vectors it writes (`tests/cases/`).
- RTL of every unit at full size with `TILE_W` = 128, and the top-level testbench: ten runs, all passing through
  the sign-off command, with coverage of 99.2% of lines and 98.6% of branches at the lane.
- Synthesis, floorplan, power grid, scan, placement, clock tree, routing and GDS of every level, each signed off
  whole and with `--release` (`runs/2026-12-21-release-1.0.rst`).
- The hand-off views and their manifest (`make handoff`), and the integration notes (`doc/integration.rst`).
- The partitions' design item, which their own design files had failed by listing the partition's sources twice
  (`runs/2026-12-21-partition-design-item.rst`).
- The top's static drop, with the straps over each partition sized for its current in the specification's power
  section (`runs/2026-12-21-top-ir-grid.rst`, design review row S7).
- Flat timing across both levels, the scan shift simulation of every level's netlist, the four-state reset check,
  and the channel, SLVT and floorplan checks (`doc/checks.rst`).
- One set of layout procedures for the partitions and the top, shown to rebuild every database unchanged
  (`runs/2026-12-21-flow-cleanup.rst`).

- Release 1.1: `ENGINE_STATUS` in the interface and the specification, reviewed in rows E1 to E14 of the design
  review; the RTL and bench patches with twelve bench runs passing, 99.1% line and 98.4% branch coverage, 29 of 30
  mutants and 16 of 20 control mutants caught, and the patched bench with assertions and an exact probe
  (`make test-assertions-eco`); the ECO from the released routed top, signed off (`runs/2026-12-21-eco-engine-status.rst`).
- The partition views' derate, which a check showed is counted once at the top
  (`runs/2026-12-21-partition-view-derate.rst`), and a hand-off whose sign-off runs never overlap a layout under any
  `make -j`.

- The 1 GHz grade at every level in its whole sign-off runs, flat timing and project checks, with the trial and
  the closure on record, design review rows G1 to G5, a check that `scan_en` reaches only scan enable pins, and
  the grade's hand-off (`make handoff-1ghz`, 54 views).
- Release 1.2 (15951ea): `make signoff`, `--release` on the grade's three configurations and `make handoff` from
  a clean checkout, with release 1.1's databases as released (`runs/2026-12-21-grade-1ghz-release-build.rst`).

- Release 1.3: spare islands at every grade level, with the spare check and its faults, the scan trace's list of
  unused spare flops, the spare lists in the grade's hand-off, design review rows H1 to H5, and every grade level
  signed off with the spares in (`runs/2026-12-22-release-1.3.rst`).

- Release 1.4: the core request's arming with its bench and the bench's failing run on the unmended sources,
  `scan_en` timed in mode shift at every level, the ECO top and the grade's top laid out again, every
  configuration signed off whole, and design review rows J1 and J2 (`runs/2026-12-23-release-1.4.rst`).

Open:
- The 1 GHz top's global route ends its routing stage with 48 gcell edges over capacity at the first global route
  and 47 gcells after the repair, 37 of them in the south row channel; a row of `signoff/pending`. Release 1.3's
  layout had 34 and 27: the new layout's changes were small, and the count moved with them. The fourth attempt's
  best structure (the crossing streams and the ring bus over
  the lanes, far stages at the regions' south ends, the unit gates in their regions) gives 7 edges, but its
  unrepeated wires over the lanes miss the slew limit at 117 drivers, so it is a trial (`make
  trial-south-channel`), not the release. Detailed routing clears the overflow and sign-off's routing and DRC
  checks pass.
- The grade lane's hold at FF is +0.3 ps, on the input `alloc_bank[2]` against its port budget (release 1.2:
  +10.3 ps); the lane's ports have 42.7 ps or more in flat timing. The top's south band has a spare reach of
  49.1 um against its 50 um. The grade's top has +14.2 ps of setup at sign-off and +7.7 ps in flat timing
  (release 1.3: +40.5 and +18.5 ps), after its timing ECO put back the buffer of `m_axis_tready`.
- Release 1.0's top (`rot_top`), kept as the ECO's base, still has the unmended core registers, and its waiver
  reason says so. The core request bench runs on the RTL alone, and its power-up run from an unknown node passes
  without the mend as well.
- No metal-only change that uses a spare has been made; the grade's top was laid out again for release 1.4.
- The sign-off bench checks each `ENGINE_STATUS` read against a window of cycles, since it may not reach inside
  the design; only the probe of `make test-assertions-eco` checks the exact cycle. The open flag's term in the
  status cannot be told apart at the ports in this design, and no run takes a lane past 32 packets in flight
  (the bound is 38). The ECO moved the wires of 1,130 nets beside the 588 whose pins changed.
- The top's global route ends with 14 gcell edges over their adjusted capacity (all with free tracks) before
  detailed routing, which clears them. The south row channel at lane 2's buffer port, 5.40 um high, holds 400 to
  500 cells each 20 um, mostly the router's repeaters on the ring bus and the two streams that cross the die
  there. Sixteen layouts in ten kinds of attempt were made, and none closed it (`runs/2026-12-21-top-congestion.rst`).
- With the top-level bench alone, which is what counts at a release, the buffer's control mutants are 14 of 20
  (70%), just at the bar. The six survivors change only buffer port values that a lane ignores (`tb/README.rst`).
- The input stream's budget is nearly used: the top's worst setup path runs from `s_axis_tdest` into the
  dispatcher, +32.5 ps at sign-off and +21.8 ps flat.
- The remaining items noticed in the release build are in `doc/release.rst`.

## RTL freeze

The RTL (`rtl/`) and the memory models (`macros/`) are frozen at commit 1c92c13, which release 1.0 built. The
partitions' design files (`designs/`) changed after it in their bench file lists alone. Release 1.1's change to
the top is a patch (`eco/engine_status/rtl.patch`) that make applies to a copy, so `rtl/` stays release 1.0's.
Release 1.4's mend of the core registers is a second patch (`eco/core_request/rtl.patch`), applied after it to
the same copy, which the ECO top and the grade's top synthesize. The layouts and sign-off runs were made from
these sources unchanged. A change to them reopens
synthesis, equivalence and sign-off of every level, and goes through the design review table first.

## Using the repository

The test command, which CI runs through `.ci/run`:

    make test

It runs the model's tests, the sign-off command's function checks (lock, design, bench) on every level with
coverage at the top and on release 1.1's ECO configuration with the patched RTL and bench, the lock and design
checks of the 1 GHz grade's three configurations, both top-level benches with the design's assertions enabled
(the patched one with its exact probe), the bank latency bench, the lane's flow through placement with its
constraint, macro and supply checks and the floorplan check, equivalence of that placed netlist with the RTL,
early sign-off of every level of both grades, the mutants of the top and the buffer, and the core request bench on
the patched sources and on a copy without the mend, where its named runs must fail. The grade's partitions
are placed for their early runs, and the grade's top reads their views. The steps write only their own files, so
CI runs them side by side with `make -j4 test THREADS=4`. A clean clone of 3db208d passed in 12 minutes (700 s)
with an empty home folder beside a release build, and one of 45b8c4b in 24 minutes (1,453 s) beside a release
build and a whole sign-off run. The top's mutants run for nearly all of that time.

`make signoff` rebuilds every level from the sources to GDS, runs the sign-off command whole on each, applies
release 1.1's ECO with release 1.4's mend to release 1.0's routed top (`make eco-engine_status`) and runs its sign-off, and then the project's own
checks and flat timing on both tops (`make checks`, `make eco-checks`, `make flat-timing`, `make eco-flat-timing`).
From a clean checkout, `make -j2 signoff THREADS=4` took 69 minutes at e020d25. Other targets: `make synth-<level>`, `make place-<level>`,
`make groute-<level>`, `make layout` (every level through global route), `make abstracts`,
`make route-<level>`, `make gds-<level>`, `make signoff-<level>` (one whole sign-off run), `make checks`
(`doc/checks.rst`), `make flat-timing` and `make pictures`.
`make handoff` builds the views for chip integration, release 1.1's into `build/handoff/` and the 1 GHz grade's
into `build/handoff_1ghz/`, each with a manifest of every file. `make handoff-release` and `make handoff-1ghz`
build one grade alone.

The project needs the machine's sign-off command, `signoff`, which judges every level against the limits in
`signoff/`. Synthesis, place and route, simulation and equivalence run on the tools named in `tools/README.rst`,
which also says which tool runs each step. The ASAP7 kit and the OpenROAD flow's platform files are read at run
time from `$FLOW_HOME`.

| folder | contents |
|---|---|
| `rtl/` | Verilog, one module per file |
| `tb/` | top-level testbench and the bank latency bench |
| `eco/` | release 1.1's RTL and bench patches and the patched design file, and release 1.4's RTL patch |
| `model/` | reference model and its tests |
| `tests/cases/` | test vectors written by `model/gen_cases.py` |
| `macros/` | generator and views of the context SRAM, model of the tile bank |
| `constraints/` | SDC of each level and mode |
| `flow/` | layout scripts, one a stage, and their make rules |
| `tools/` | synthesis script and everything that names the tools |
| `signoff/` | limits and sign-off configurations |
| `scripts/` | checks of the project's own |
| `doc/` | specification, interface, design review |
| `runs/` | run table and records |
