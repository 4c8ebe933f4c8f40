Release 1.1
===========

Release 1.1 is commit e020d25: release 1.0 with the ``ENGINE_STATUS`` register added to the top as a functional
ECO (``runs/2026-12-21-eco-engine-status.rst``). This record gives the runs made for it from a clean clone of that
commit, beside the locked limits, at 4 threads, with the build folder empty at the start.

make -j2 signoff
----------------

69 minutes. The verdict lines:

::

    SIGNOFF PASS rot_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rot_buffer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rot_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS rot_top_engine_status: 31 passed; not applicable: antenna, rebuilt, faults

Release 1.0's databases came out byte for byte as in release 1.0's build at a635f81: the top's final DEF,
netlist and extraction, the partitions' final DEFs and timing views, and the top's synthesis. The top's sign-off
figures equal release 1.0's (setup +32.5 ps at SS, hold +8.6 ps at FF, die 55,109 um2, power 99.56 mW), and its
``record`` check passed against ``runs/signoff.csv``. The ECO's layout came out byte for byte as on the working
build (DEF and netlist).

The ECO's run, in its lines for the ECO:

::

    frozen       ports, clock_tree, placement, pins, pin_order, outline: 0 changes each;
                 listed: 0 frozen.except names that match no change
    equiv        outputs 106 of 106, registers 6507 of 6507 (next states, clocks and edges, resets and sets),
                 macros 961 of 961 macro inputs proved equal to the synthesised netlist
    slack        setup/func/SS 0.031571 ns, s_axis_tdest[1] to u_dispatch.g_lane[1].held[4]$_SDFF_PP0_/D
                 hold/func/SS 0.026436 ns; hold/func/FF 0.008632 ns
                 setup/shift/SS 0.60376 ns; hold/shift/FF 0.008632 ns
                 min_period/func/SS 0.053975 ns, u_lane0/clk
    goals        cells_added 445 (at most 495), cells_moved 0 (at most 0), cells_resized 0 (at most 0),
                 nets_rerouted 1707 (at most 1980), die_area_um2 55109 (at most 55111),
                 tile_interval_128_cycles 8202 (at most 8300)
    ir           drop/VDD 1.8691 %, drop/VSS 1.6397 % (at most 2.5), at u_buffer
    drc          0 violations, 258 rules
    lvs          0 shorts, 0 of 32511 nets open
    levels       rot_lane PASS, rot_buffer PASS
    bench        12 runs BENCH PASS (28.0 s of simulation)
    coverage     lines 99.102 %, branches 98.403 %
    mutants      all 96.667 % (29 of 30), control 80 % (16 of 20)
    record       every figure within its bound of runs/signoff.csv

The project's checks and flat timing, on release 1.0's top and on the ECO's top, all passed:

=====================================  ===============================  ===============================
check                                  release 1.0 top                  ECO top
=====================================  ===============================  ===============================
scan shift simulation                  SCAN PASS 21 chains              SCAN PASS 21 chains (chain 19:
                                                                        3,205 flops)
four-state reset check                 XCHECK PASS (RTL, partitions,    XCHECK PASS (patched RTL, and the
                                       netlist)                         ECO's netlist)
channels                               6 channels, at most 8 um         6 channels, at most 8 um
SLVT share, top / flat                 2.77% / 1.13%                    2.81% / 1.15%
flat func SS: setup, hold              +21.8 ps, +28.0 ps               +24.6 ps, +28.0 ps
flat func FF: hold                     +8.8 ps                          +8.8 ps
flat shift SS / FF                     +605.1 ps setup / +8.8 ps hold   +604.1 ps setup / +8.8 ps hold
partition arrival spread, SS / FF      7.3 / 12.5 ps                    10.7 / 12.6 ps (limit 20 ps)
bank read, farthest bank of each lane  6 cycles                         6 cycles
=====================================  ===============================  ===============================

The spread of the partitions' clock arrivals grew by 3.4 ps at SS on the ECO's top: lane 2's mean arrival is
4.5 ps later than on release 1.0's top, lane 0's 3.2 ps, while the buffer's is the same. The ECO added no cell on
the partitions' clock branches; the router moved neighbouring wires of the clock tree, as the ECO's record
says. It was not looked into further.

signoff run --release
---------------------

On ``signoff/rot_top_engine_status.toml``, into ``build/signoff_release_rot_top_engine_status``:

::

    SIGNOFF PASS rot_top_engine_status: 31 passed; not applicable: antenna, rebuilt, faults

Its figures equal those of the whole run above (setup 0.031571 ns, hold 0.008632 ns, power 99.596 mW).

make handoff
------------

Half a minute, since every sign-off run and flat timing on the ECO's top were current. It wrote 54 views and the
manifest into ``build/handoff/`` (231 MB): the ECO's top as ``rot_top_engine_status`` (GDS, netlist, SPEF, SDC in
both modes at SS, TT and FF), each partition's GDS, abstract, Liberty at three corners, netlist, SPEF, SDC and
budgets, flat timing's reports, and the comparison of the partitions' views with flat timing at the lane-buffer
ports. 25 files are marked as estimates, since they rest on the SRAMs' typical views (this record first said 26;
the rebuild below counts 25, as release 1.0's hand-off did). The views read setup up to
9.0 ps worse than flat timing and hold up to 7.1 ps better at SS, with the sign-off run's extraction of the top's
nets in both, the same as in release 1.0.

make test
---------

Through the CI script, with an empty home folder, on a clean clone of 35dd3d0, which holds the release's sources
and later documents, at 4 threads: exit 0 after 36 minutes (2,161 s). A whole sign-off build of the same commit
ran beside it, so the time is longer than the 23 minutes of earlier clean runs. The function checks passed on
every level and on the ECO's configuration with the patched RTL and bench (lock not applicable in each, since
the clone stood outside the folder that holds the locked limits), as did both benches with assertions, the bank latency bench, the
lane's placed flow with its checks, equivalence, early sign-off of every level, and the mutants of the top and the
buffer.

Mutants of the ECO's configuration
----------------------------------

A mutants-only run of ``signoff/rot_top_engine_status.toml`` on the patched sources of 35dd3d0, which equal those
of e020d25, drew the same 30 and 20 as the release build: 29 of 30 and 16 of 20 caught. Its five survivors are
release 1.0's survivors 7, 101, 108, 109 and 110, all in the lanes' released logic, and the bench and mutants
record of release 1.0 says why none shows at the ports. None is in the new logic: the draw's mutants in
``rot_engine_status``, the core registers, the dispatcher and the ring node were all caught, mutant 10 (the
count's reset in ``rot_engine_status``) by the engine status resets run.

Rebuild on a replaced machine
-----------------------------

The machine that made the runs above was replaced, and its build folders with it. On the new machine (the same
versions of every tool, as ``tools/README.rst`` lists them), a clean clone of 35dd3d0, whose sources equal
e020d25's, was built again at 4 threads with an empty build folder. The clone stood outside the folder that holds
the locked limits, so each run reports ``lock`` as not applicable; ``signoff lock`` from the project's own checkout
passed. ``make -j2 signoff`` took 112 minutes, since the CI run and a mutants run shared the machine for its first
50 minutes:

::

    SIGNOFF PASS rot_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rot_buffer: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rot_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS rot_top_engine_status: 30 passed; not applicable: lock, antenna, rebuilt, faults

Every figure of the four reports that ``runs/signoff.csv`` records came out as recorded: the partitions' setup and
hold slack (+67.3/+8.9 ps, +136.8/+11.6 ps), release 1.0's top (+32.5/+8.6 ps, 304,117 um of wire) and the ECO's
top (445 cells added, 62 removed, 0 moved or resized, 1,707 nets rerouted, +31.6/+8.6 ps, 312,521 um of wire,
99.60 mW, drop 1.869%, 58 gcell edges over at the incremental global route as before, 0 DRC violations, 12,168 synthesised cells, 6,507 registers proved equal). The ECO's
mutants were 29 of 30 and 16 of 20, with the same five survivors. Its bench runs took 42 s of simulation against
28 s before, on the shared machine, and the run noted that this is over the 40 s that the command asks for.
The scan shift simulation (21 chains), the four-state reset checks, the channel and SLVT checks and flat timing
passed on both tops, with the ECO top's flat figures as above (+24.6 ps setup at SS, +8.8 ps hold at FF, partition
spread 10.7 and 12.6 ps).

``signoff run --release`` on the ECO's configuration gave ``SIGNOFF PASS rot_top_engine_status: 30 passed; not
applicable: lock, antenna, rebuilt, faults`` in 23 minutes, and ``make handoff`` wrote the 54 files (231 MB, 25
marked as estimates) in 73 s, with the views against flat timing at 9.0 ps in setup and 7.1 ps in hold at SS.
Each partition's Liberty views hold their own corner's delays (lane ``alloc_req`` clock-to-output at the smallest
load: 349, 245 and 187 ps at SS, TT and FF), since each is written in a session of its own.

The old machine's build folders are gone, so its files could not be compared byte for byte with the rebuild. For
the next comparison, the first 16 hex digits of the rebuild's SHA-256:

::

    157cc8ac63923008  build/rot_top/final.def
    b9040d5e631c0c02  build/rot_top/final.v
    4f0b511285fce3a9  build/rot_top/final.spef
    2af5e1e65545af79  build/rot_lane/final.def
    c15fe276f1223574  build/rot_buffer/final.def
    d414212c682727aa  build/rot_top_engine_status/final.def
    0ca170acf8a5db31  build/rot_top_engine_status/final.v
    9186e2e5e2d3c526  build/rot_top_engine_status/final.gds
