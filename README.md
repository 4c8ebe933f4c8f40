# Maoming-ROT

Maoming-ROT is the halftone tile rotation codec of an inkjet press controller. It takes 128 x 128 bilevel tiles,
coded as generic regions with template 2 and the MQ arithmetic coder of ITU-T T.88, from the page DMA, decodes
them, turns them by 0, 90, 180 or 270 degrees clockwise and codes them again for the head formatter. It is built
in ASAP7 for 850 MHz at the slow corner, as one top level (`rot_top`) around four lane partitions (`rot_lane`,
each an MQ decoder and encoder with two context SRAMs and strip buffers) and one buffer partition (`rot_buffer`,
eight tile banks with the crossbars and the rotation).

![rot_lane after routing](doc/images/rot_lane_final.png)

The routed lane partition: the decoder's context SRAM at the west end beside the stream pins, the encoder's at the
east end beside the buffer port (run `partition back end`, commit in the table below).

**Status: not signed off.** The two partitions are routed and pass every timing, layout, DRC and LVS check of the
sign-off command, but each still has open items (listed below and in `signoff/pending`). The top level is placed
with abstracts of the partitions and is not routed yet.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| engine throughput (128 x 128 tile) | at most 8,300 cycles a tile | 8,202 cycles | bench `workload`, commit 7d2a079 |
| bank read latency, request register to data register | at most 8 cycles, equal for every bank and lane | 6 cycles for all 32 lane/bank pairs | latency bench, commit a956e74 |
| core clock at SS, 0.63 V, 100 C, 5% OCV, 35 ps uncertainty | 1.176 ns | lane +67 ps, buffer +137 ps setup after routing (estimate: typical-only SRAM views) | partition back end, commit ea1bf13 |
| hold at SS and FF, 8 ps uncertainty | 0 ps | lane +8.9 ps, buffer +11.6 ps at FF (estimate) | partition back end, commit ea1bf13 |
| placed timing of both partitions | WNS no worse than -59 ps | lane 0 (worst +83 ps), buffer 0 (worst +95 ps) | partition placement, commit 233cabd |
| utilization of each partition | 56% | lane 56.4%, buffer 55.7% after routing | partition back end, commit ea1bf13 |
| plain channels between partitions | at most 8 um | 7.992 um between lanes, 5.40 um above and below the buffer | top placement, commit a956e74 |
| SLVT share | at most 25% of cells at every level | lane 0.4%, buffer 0.0%, top 0.1% at synthesis | first synthesis, commit 233cabd |
| routing layers | lane M5, buffer M6, top M7 | held by the floorplan check and sign-off's routing check | partition back end |
| static IR drop | 3% a rail (2.0% top, 1.0% each partition) | lane 0.24%, buffer 0.37% (estimate: SRAM allowances added); top not measured | partition back end, commit ea1bf13 |
| cells as placed | about 111,000 | 74,216 at synthesis before scan, tree and repair | first synthesis, commit 233cabd |
| sign-off | SIGNOFF PASS at every level | not reached | see below |

Figures that rest on the SRAMs' typical-only views (timing of paths through them, power, IR drop) are estimates.
Records of the runs are in `runs/`, with the table of all runs in `runs/README.rst`.

## What is closed and what is open

Closed:
- Specification (`doc/spec.rst`), interface (`doc/interface.rst`) and the design review table
  (`doc/design_review.rst`).
- Reference model (`model/`), passing the coder test sequence of ITU-T T.88, Annex H.2, and the test vectors it
  writes (`tests/cases/`).
- RTL of every unit at full size, `TILE_W` = 128, and the top-level testbench: ten runs, all passing on the RTL
  through the sign-off command, with coverage above 98% of lines and branches.
- Synthesis, floorplan, power grid, scan insertion and placement of every level; routing, GDS and the sign-off
  command's timing, layout, DRC and LVS checks of both partitions.

Open:
- `rot_top` after placement: the scan enable tree misses the functional period in the flow's timing (WNS -945 ps,
  all of it on `scan_en` paths) and global routing leaves 368 overflows where wires leave the west region. Clock
  tree, routing, GDS merge and sign-off of the top are not done.
- Flat timing across the hierarchy, the scan shift simulation, the four-state reset simulation and the checks of
  channel widths and SLVT share as scripts of their own are not written yet.
- `signoff/pending` lists each sign-off item that fails, with its figure and cause.

## Using the repository

The test command, which CI runs through `.ci/run`:

    make test

It runs the model's tests, the sign-off command's function checks (lock, design, bench) on every level, the
testbench with the design's assertions enabled, the bank latency bench, the lane's flow through placement with its
constraint, macro and supply checks and the floorplan check, equivalence of that placed netlist with the RTL,
early sign-off of every level, and the mutants of the top-level bench.

Other targets: `make synth-<level>`, `make place-<level>`, `make groute-<level>`, `make layout` (every level
through global route), `make abstracts`, `make route-<level>` and `make gds-<level>` for the partitions,
`make signoff-<level>` (a whole sign-off run) and `make pictures`.

The project needs the machine's sign-off command, `signoff`, which judges every level against the limits in
`signoff/`. Synthesis, place and route, simulation and equivalence run on the tools named in `tools/README.rst`,
which also says which tool runs each step. The ASAP7 kit and the OpenROAD flow's platform files are read at run
time from `$FLOW_HOME`.

| folder | contents |
|---|---|
| `rtl/` | Verilog, one module per file |
| `tb/` | top-level testbench and the bank latency bench |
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
