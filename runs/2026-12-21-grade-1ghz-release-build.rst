1 GHz grade: toward the release build
=====================================

The grade's scripts change files that release 1.1 also runs, so release 1.1 was rebuilt to show that it still comes
out as released, and the grade's levels were run with ``--release`` in the working build. The release build of
1.2 itself, ``make signoff`` from a clean checkout with both grades, then ran to its end.

Release 1.1 rebuilt
-------------------

A clean clone of cdab1aa (the grade's levels, constraints and configurations, and the generalized top and
partition rules, before the top's port branches) built release 1.1's layouts: ``make -j2 gds-rot_lane
gds-rot_buffer final-views``, ``make gds-rot_top`` and ``make eco-engine_status``, at 4 threads (92 s, 353 s and
1,986 s, most of the last in the ECO's patch finder). Every digest in the release record came out equal, and so
did 89 other files of the same levels against the working build (synthesis netlists, every stage's DEF and
database, views and the ECO's patch).

==========================================  =================  ==============
file                                        recorded           rebuilt
==========================================  =================  ==============
``build/rot_top/final.def``                 157cc8ac63923008   equal
``build/rot_top/final.v``                   b9040d5e631c0c02   equal
``build/rot_top/final.spef``                4f0b511285fce3a9   equal
``build/rot_lane/final.def``                2af5e1e65545af79   equal
``build/rot_buffer/final.def``              c15fe276f1223574   equal
``build/rot_top_engine_status/final.def``   d414212c682727aa   equal
``build/rot_top_engine_status/final.v``     0ca170acf8a5db31   equal
==========================================  =================  ==============

A GDS carries its write time, so each GDS was compared by a per-layer XOR of the flattened top cell against the
working build's (``scripts/gds_xor.py``): 0 differing shapes and labels on every layer of the lane (29 layers), the
buffer (33), release 1.0's top (46) and the ECO's top (46). A record-by-record comparison found only the write
times different. The XOR reported 4,420 differing shapes on a copy of the lane's GDS with one shape moved by 10
database units, and thousands on the grade's lane against release 1.1's.

A first build of both grades from a clean clone of 4a28f6c (after the top's port branches and timing ECO, which only the
grade's settings switch on) finished release 1.1's half. All seven recorded digests match
(``sha256sum -c runs/release-1.1.sha256``), the four GDS files are equal to the working build's by the XOR (0
differing shapes and labels on every layer), and the whole runs ended SIGNOFF PASS with the lock compared:
rot_lane (29 checks), rot_buffer (29), rot_top (30) and rot_top_engine_status (31). The scan shift simulation,
the four-state reset checks and flat timing passed on both tops. In the grade's half, rot_lane_1ghz (29 checks) and
rot_buffer_1ghz (29) ended SIGNOFF PASS with the lock and the recorded figures compared, and the grade top's
final DEF, netlist and SPEF came out equal to the working build's, whose whole and ``--release`` runs passed.
The grade top's own run then ended SIGNOFF PASS (30 checks, with ``levels`` reading the grade's partition runs of
this build), and the grade's checks and flat timing passed. The whole ``make -j2 signoff THREADS=4`` took 3 hours
8 minutes. ``make compare-release REFERENCE=...`` runs
both comparisons on a finished build.

The verdict lines of that build's whole runs, in its order::

    SIGNOFF PASS rot_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rot_buffer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rot_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS rot_top_engine_status: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS rot_lane_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rot_buffer_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rot_top_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, faults

and of the grade top's checks there::

    PASS  slack        36 of 36 items passed, 195 s
    PASS  clocks       16 of 16 items passed, 422 s
    PASS  lvs          7 of 7 items passed, 656 s
    PASS  ir           2 of 2 items passed, 847 s
    PASS  drc          3 of 3 items passed, 1139 s
    PASS  levels       2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s

Release runs of the grade
-------------------------

``signoff run --release`` on the grade's configurations, in the working build whose whole runs are in the closure
record:

==================  ====================================================
configuration       verdict
==================  ====================================================
rot_lane_1ghz       SIGNOFF PASS, 29 checks (record now compared)
rot_buffer_1ghz     SIGNOFF PASS, 29 checks
rot_top_1ghz        SIGNOFF PASS, 30 checks
==================  ====================================================

Release 1.2 build
-----------------

Release 1.2 is commit 15951ea: the grade's layouts and scripts of 8b04924, with the grade top's global route
overflow as a row of the sign-off's pending list (its key names no check, so no verdict depends on it). A clean
clone of 15951ea beside the locked limits, with its build folder empty, ran these steps in order:

==============================================================  ==================================================
step                                                            result
==============================================================  ==================================================
``make -j2 signoff THREADS=4``, 22:02 to 00:45 (2 h 43 min)     SIGNOFF PASS on all seven configurations (below);
                                                                checks and flat timing pass on all three tops
``make compare-release REFERENCE=`` the working build           the seven digests of ``runs/release-1.1.sha256``
                                                                OK; release 1.1's four GDS files 0 differing
                                                                shapes and labels by the per-layer XOR
grade layouts against the working build                         final DEF, netlist and SPEF of the three grade
                                                                levels equal (``runs/release-1.2.sha256``); the
                                                                three GDS files 0 differing shapes and labels
``signoff run --release`` on rot_lane_1ghz and rot_buffer_1ghz  SIGNOFF PASS, 29 and 29 checks; each started when
                                                                its level's whole run had ended, beside the
                                                                build's later steps
``signoff run --release`` on rot_top_1ghz, after the build       SIGNOFF PASS, 30 checks
``make -j2 handoff THREADS=4``                                  54 files for release 1.1 (231 MB) and 54 for the
                                                                grade (232 MB), 25 of each marked estimates, each
                                                                with its manifest
==============================================================  ==================================================

The verdict lines of the build's whole runs, in its order::

    SIGNOFF PASS rot_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rot_buffer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rot_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS rot_top_engine_status: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS rot_lane_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rot_buffer_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rot_top_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, faults

and of the grade top's ``--release`` run, with its longest checks::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        36 of 36 items passed, 190 s
    PASS  clocks       16 of 16 items passed, 440 s
    PASS  lvs          7 of 7 items passed, 679 s
    PASS  ir           2 of 2 items passed, 781 s
    PASS  mutants      2 of 2 items passed, 1052 s
    PASS  drc          3 of 3 items passed, 1186 s
    PASS  levels       2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rot_top_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The grade's figures in these runs equal the working build's, to the digit of the reports: setup at SS +55.1,
+136.7 and +22.9 ps, hold at FF +10.3, +11.9 and +10.2 ps, drop 0.28%, 0.43% and 2.19% (VDD), power 12.97, 61.50
and 117.4 mW for lane, buffer and top. Flat timing on the grade: +15.3 ps setup at SS and +10.3 ps hold at FF in
mode func, the bank read 6 cycles at every lane's farthest bank, partition arrivals within 9.1 ps at FF in mode
shift; the project's checks: 6 channels at most 8 um, SLVT at most 25% at every level, ``scan_en`` reaching only
scan enable pins at every level.

``runs/release-1.2.sha256`` was written by ``sha256sum`` on the nine grade files of this build; ``sha256sum -c
runs/release-1.2.sha256`` in a later build compares them.

Not signed off in release 1.2: the grade top's global route ends its routing stage with 30 gcell edges over
capacity before detailed routing (a row of ``signoff/pending``; three attempts in the closure record), and the
figures that rest on the SRAMs' typical-only views are estimates.
