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

The release 1.2 build from a clean clone of 4a28f6c (after the top's port branches and timing ECO, which only the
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

Not yet run
-----------

- ``--release`` on the grade's configurations from that checkout.
- ``make handoff`` from that checkout.
