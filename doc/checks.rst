Project checks
==============

These checks cover what the sign-off command does not: that the scan chains shift, that the design leaves reset
with no unknown control output, that the channels between partitions stay narrow, that the SLVT share stays
under its cap at every level, that ``scan_en`` reaches only scan enable pins, and that the 1 GHz grade's spare
islands are where and what the specification plans. Each is a make target that exits
non-zero on a fault.

================================  ====================================================  ===========
target                            what it judges                                        run time
================================  ====================================================  ===========
``scan-sim-rot_lane``             the lane's four chains in its final netlist           about 7 s
``scan-sim-rot_buffer``           the buffer's two chains in its final netlist          about 6 s
``scan-sim-rot_top``              all 21 chains of the top, partitions included         about 20 s
``scan-sim``                      the three above
``xcheck``                        reset from X, on the RTL and with the partitions'     about 6 s
                                  final netlists
``xcheck-netlist``                the same bench on the top's own netlist               about 9 s
``check-channels``                plain channels between partitions in the top's DEF    under 1 s
``check-slvt``                    SLVT share of each level's DEF                        about 1 s
``check-scan-enable-rot_lane``    loads of ``scan_en`` in the lane's final netlist      about 12 s
``check-scan-enable-rot_buffer``  loads of ``scan_en`` in the buffer's final netlist    about 11 s
``check-scan-enable-rot_top``     loads of ``scan_en`` in the top, partitions included  about 27 s
``check-scan-enable``             the three above
``check-scan-enable-fault``       the scan enable check fails on a lane netlist with    about 13 s
                                  ``scan_en`` on a NAND2 input
``check-spare-scan-fault``        the scan trace fails on the grade lane's netlist      about 10 s
                                  with a spare flop's scan enable on ``scan_en``
``build/L/reports/``              a grade level's spare islands on its placed or        about 5 s
``spare_check_place.rpt``,        routed DEF, with its spare list
``spare_check_final.rpt``
``check-spares-fault-L``          the spare check fails on copies of level L's placed   about 10 s
                                  DEF with an island removed and one moved
``checks``                        all of the above but ``xcheck-netlist``, the spare    about 90 s
                                  targets and the fault targets
================================  ====================================================  ===========

Results and logs go to ``build/checks/``. Each target reads the layouts as they stand and never runs a stage of
the flow.

Scan shift simulation
---------------------

``scripts/scan_trace.py`` reads the level's netlist and, for the top, the partitions' final netlists, which it
flattens. It reads the cell functions from the slow Liberty files of the three threshold voltages. From each
``scan_in`` bit it follows the net through buffers and inverters to the scan input of the next scan flop, and
from that flop's output on, until it reaches a ``scan_out`` bit. This gives each chain's length and inversion
parity. It traces each chain's clock pins back through the clock tree and clock gates to a top-level port, and
the scan enable pins to theirs. It also writes Verilog models of the cells used, taken from the Liberty
functions, and copies of the netlists without fill and tap cells. In these models a flop whose clock rises from
or to an unknown level takes X wherever its next state differs from its state, so that a clock that is
unknown during reset does not pass for a real edge.

The bench, ``tb/scan/scan_tb.sv``, holds ``scan_en`` at 1 and every other input at 0, and runs in four states
from an unknown start. For each clock in turn, with the other clocks stopped, it shifts a pseudo-random pattern
into every chain of that clock at the shift period of 10 ns. The pattern is 64 bits longer than the longest
chain, and each chain gets its own. At every scan output it checks each pattern bit exactly one chain length
later, inverted where the parity says so. At the top, chains 0 to 19 shift on ``core_clk`` and chain 20 on
``ring_clk``.

Current lengths are 1,118 flops for each lane chain, 966 and 967 for the buffer's, 3,170 and 3,171 for the top's
core chains and 132 for its ring chain.

The check fails when:

- A chain is cut, forks, loops, or ends at another ``scan_out`` bit than the one it starts from.
- A scan flop is on no chain, or a flop without scan is present.
- A chain's flops have more than one clock, or a clock or scan enable that comes from logic.
- A synchronizer's stages are apart or out of stage order in their chain, or end it.
- Any pattern bit arrives wrong, late, early or unknown, as it does when a clock gate's test enable is not on
  ``scan_en`` or a flop's scan enable does not select the scan input.

It leaves out capture and fault coverage, shift timing (the simulation has no delays), and the order of the
chains' flops as a tester would need it.

Four-state reset simulation
---------------------------

``tb/scan/xcheck_tb.sv`` runs ``rot_top`` in four states from an unknown start. Both resets are low from time
zero for their minimum lengths (16 core cycles and 4 ring cycles) and released at a falling edge. The bench then
runs 300 idle core cycles, sends every lane a bad-header packet and a well-formed header with seven beats of
random code, each as a burst on a lane whose ``s_axis_lane_ready`` bit is high, and makes eight ring accesses
(reads of ``ID``, ``RING_STATUS``, ``CTRL``, ``BANK_FREE``, ``TILES0``, ``ERRORS0`` and ``TILES3`` and a write of
``SCRATCH``), with ``m_axis_tready`` random. Input data is unknown whenever its valid is low. The run is 2,400
core cycles.

``make xcheck`` runs the bench on the RTL, and again with the final netlists of ``rot_lane`` and ``rot_buffer``
in place of their RTL. ``make xcheck-netlist`` runs it on the top's netlist (the routed one where it is newer
than the placement, else one written from the placed database) with the partitions' netlists.

The check fails when:

- ``s_axis_tready``, ``s_axis_lane_ready`` or ``m_axis_tvalid`` is not 0 from the 4th to the 16th core edge of
  the reset.
- After the reset, ``s_axis_tready``, ``s_axis_lane_ready``, ``m_axis_tvalid``, ``m_axis_tlast``,
  ``m_axis_tdest`` or ``ring_out_valid`` is X or Z at any edge of its clock.
- ``m_axis_tdata`` or ``ring_out_data`` is X or Z while its valid is high.
- ``ID`` or ``CTRL`` does not read its reset value, or the traffic did not run (36 beats in, 8 out, 8 replies).

``scan_out`` is not judged. A register whose clock gate stays shut during reset is found through a counter that
the ring reads: with a copy of ``rot_clock_gate`` that opens on its enable alone, ``TILES0``, ``ERRORS0`` and
``TILES3`` read back unknown. The RTL run cannot show a fault that the simulator's treatment of an unknown
``if`` condition or an unknown clock edge hides, since an unknown condition takes the ``else`` branch and a
rise to an unknown level counts as an edge there. The netlist runs show those in the partitions and, with
``xcheck-netlist``, in the top.

The check first found that with both resets at their minimum length and released together from power-up, the
core left reset before the ring node had cleared its request to the core, and ``CTRL`` read unknown after both
resets had ended. The interface requires the core reset to end no earlier than the ring reset at power-up, and the
bench follows that order. The order does not close the case. The bench releases the ring pin at a falling ring
edge, 5 ns after its last low sample, so the node's reset always acts before the core leaves reset, but with the
first ring edge late in the pin's low time the node's reset acts up to a ring cycle after the pin rises, and the
core samples the node's power-up state first. The core registers now take a request only after they have seen it
low since the core's reset ended, and the core request bench (``make test-core-request``, described in
``tb/README.rst``) runs that power-up from a request that starts as a ``CTRL`` write, where the registers without
the arming fail.

Channel widths
--------------

``scripts/check_channels.py`` reads the top's DEF (the routed one where it is newer than the placement, else the
placed one) and the partitions' abstracts for their sizes. Two partition instances face each other where their
extents overlap across a gap, and the gap is a plain channel where no other partition stands in the space
between the facing edges. The script lists every such channel with its width and length and fails when one is
wider than 8 um. It also fails when it finds fewer than two partition instances or no channel.

It leaves out gaps that hold a region of standard cells, such as the middle row between the lanes of one side,
and the distance from partitions to the die edge.

Threshold voltage share
-----------------------

``scripts/check_slvt.py`` counts the components of each level's DEF by the flavour suffix of their cell (``_L``,
``_R``, ``_SL``), leaving out fill, tap and decap cells. Macros and partition instances are counted apart. It
reads each partition's final DEF, or its placed one where there is none yet, and the top's DEF as above. It also
counts the top with its partitions inside, each partition once for every instance. It fails when any level, or
the top with its partitions, has more than 25% SLVT cells (``SLVT_MAX_PCT``).

It counts cells, not area or leakage.

Scan enable loads
-----------------

``scripts/check_scan_enable.py`` reads a level's final netlist and, for the top, the partitions' final netlists.
It follows ``scan_en`` from the port through buffers (``BUF`` and ``HB`` cells) and inverters (``INV``), and at the
top on through each partition instance's ``scan_en`` port into that partition's netlist. Every other pin on these
nets must be the ``SE`` pin of an ``SDFH`` scan flop or the test enable (``SE``) of an ``ICGx`` clock gate, reached
through an even number of inverters. The cells are judged by their functions in the slow Liberty files as well as
by their names, so a buffer must have the function of a buffer there, and a scan flop's ``SE`` must select ``SI``
when high and ``D`` when low.

The check fails when:

- ``scan_en`` reaches any other pin, an output port, or a net with a second driver.
- A cell on the nets has no Liberty function, or a function that does not match its name.
- A partition pin other than its ``scan_en`` input is reached, or a partition has no netlist.
- A level, or a partition inside the top, has no scan enable load.
- A netlist or Liberty file is missing.

Each level prints one line with its counts, and ``build/checks/scan_enable_LEVEL.rpt`` lists every fault. The
netlists are set by ``SCAN_ENABLE_NETLISTS_rot_lane``, ``SCAN_ENABLE_NETLISTS_rot_buffer`` and
``SCAN_ENABLE_NETLISTS_rot_top``, and the reports go to ``CHECK_DIR``. For the ECO's top, for example::

    make check-scan-enable-rot_top CHECK_DIR=build/checks_engine_status \
        SCAN_ENABLE_NETLISTS_rot_top="build/rot_top_engine_status/final.v build/rot_lane/final.v build/rot_buffer/final.v"

This check is the written ground for the scan enable exception in the flow's constraints of the top, and of
the partitions in the 1 GHz grade. Paths from ``scan_en``
get four core periods for setup with the hold check at the launch edge, and at the top four core periods to
the ``ring_clk`` registers. The tester holds ``scan_en`` at 0 in the functional mode and changes it only while the
clocks run at the 10 ns shift period, where the shift mode times it, at the top to the ``ring_clk`` registers'
scan enables under a bound of one shift period. That holds only if no
functional logic reads ``scan_en``. A scan flop's ``SE`` only chooses its scan input and a clock gate's test enable
only holds its clock open, so with ``scan_en`` at 0 neither can change a functional path. The exception must be
reviewed whenever this check fails.

``make check-scan-enable-fault`` shows that the check can fail. ``tests/faults/scan_enable_nand.py`` copies the
lane's final netlist to ``build/checks/scan_enable_fault/``, connects the output of the ``scan_en`` port buffer to
the ``A`` input of the first NAND2 gate, and passes only when the check fails on that copy and names that pin.

We ran it on the release build at 7cfed45, where every level and the ECO's top pass. Every scan flop and clock gate of each netlist is among
the loads.

=============================  ==========  ===========  =======  =========  ==========
level                          scan flops  clock gates  buffers  inverters  partitions
=============================  ==========  ===========  =======  =========  ==========
``rot_lane``                   4,472       51           110      111
``rot_buffer``                 1,933       20           125      52
``rot_top`` alone              6,473       97           637      0          5
``rot_top`` with partitions    26,294      321          1,202    496        5
ECO top alone                  6,507       101          637      0          5
ECO top with partitions        26,328      325          1,202    496        5
=============================  ==========  ===========  =======  =========  ==========

Repair built parts of the partitions' ``scan_en`` trees from inverters. Every load sits behind an even number of
them and sees ``scan_en`` itself.

Spare cells
-----------

``scripts/check_spares.tcl`` reads a grade level's DEF with the kit's LEF files and holds its spare islands to
the level's grid (``spare_islands`` in ``flow/<level>.tcl``) and to the mix of the specification, section Spare
cells. The partitions' floorplan check sources it, so ``place-rot_lane_1ghz`` and ``place-rot_buffer_1ghz`` judge
it with the 58% bound, which counts the spares. On its own it judges the top's placement and every level's routed
DEF, and writes the spare list that the hand-off takes. ``make checks-1ghz`` prints the three routed reports.

=============  ================================================================================================
item           fails when
=============  ================================================================================================
spare_mix      an island is missing, holds another mix (the ICGx1 in islands 0, 4, 8 and so on), or a spare
               belongs to no planned island
spare_place    a spare is not fixed, an island's centre lies more than 4 um from its grid point or its cells
               spread over more than 8 um, or a spare is outside the group of the region that holds its point
spare_ties     an input is not on a tie cell of its own island, a tie net reaches another island, an output is
               connected, or a spare flop's clock does not trace back through the tree to its region's clock
               port (``ring_clk`` in the top's ring node region, the core clock elsewhere)
spare_reach    a logic cell's centre lies more than 30 um from the nearest island's centre, or more than a band's
               own reach inside that band (the top's south row channel from x = 60 to 160 um, 50 um)
=============  ================================================================================================

``make check-spares-fault-rot_lane_1ghz`` shows that it can fail. ``tests/faults/spare_island.py`` writes two copies of
the lane's placed DEF, one without island 3 and one with island 5 moved 20 um east, and passes only when the
check fails on each with the island's number. CI runs it after the grade lane's floorplan check.

The scan trace leaves out a flop whose instance is a spare and whose D, SI and SE are driven by a tie-low cell,
and lists it as an unused spare. ``make check-spare-scan-fault`` moves one spare flop's scan enable from its tie to
``scan_en`` in a copy of the grade lane's netlist and passes only when the trace fails on it as a scan flop on no
chain.
