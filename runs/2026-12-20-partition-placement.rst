Partition floorplans and placement
==================================

Run at commit 233cabd from an empty build folder: ``make groute-rot_lane groute-rot_buffer`` (51 s for both at
4 threads). Scan flops swapped in after the floorplan, chains stitched after global placement, SS corner, 5% OCV,
35 ps setup uncertainty, ideal clocks.

Outlines
--------

Each outline is derived from the synthesized netlist at 56% utilization (design review R9): flops at the scan
flop's area, the other cells at their mapped area, a buffer on each port, 4% for timing repair, five hold buffers
on each SRAM input, one tree buffer for ten flops, taps, and the macros.

.. list-table::
   :header-rows: 1

   * - term (um2)
     - rot_lane
     - rot_buffer
   * - flops at SDFHx1
     - 1,630.0 (4,472)
     - 704.6 (1,933)
   * - other cells
     - 844.2
     - 513.1
   * - port buffers
     - 27.2
     - 58.6
   * - repair allowance
     - 99.0
     - 48.7
   * - SRAM hold buffers
     - 64.2
     - 215.8
   * - clock tree
     - 45.7
     - 19.8
   * - taps
     - 22.1
     - 42.9
   * - macros
     - 794.5
     - 5,617.9
   * - core at 56%
     - 6,298.2 (159.84 x 39.42 um)
     - 12,895.4 (185.33 x 69.66 um)
   * - die
     - 162.00 x 41.58 um
     - 187.49 x 71.82 um

Results
-------

.. list-table::
   :header-rows: 1

   * - level
     - utilization
     - worst slack (ps)
     - WNS / TNS
     - global-route overflow
   * - rot_lane
     - 55.1% (placed 53.3% plus 1.7 points of tree and hold allowance)
     - +83.1 (scan enable), +97.9 register to register
     - 0 / 0
     - 0 on M2 to M5
   * - rot_buffer
     - 56.0% (placed 54.2% plus 1.8 points)
     - +94.9 register to register
     - 0 / 0
     - 0 on M2 to M6

Both partitions are well inside the target of -59 ps at placement, so no RTL path was shortened after this run.
The floorplan check passed every item on both: utilization, keep-outs around every macro, macro groups and
orientations, pin sides, four chains of 1,118 flops in the lane and two of 966 and 967 in the buffer, and the
top routing layer.

Buffer routing bands
--------------------

Design review R10 expected the crossbar to crowd the horizontal tracks over the banks. With the banks in two groups
of four, centred in height, the global route has no overflow on any layer:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    M2              204864         26660           13.01%             0 /  0 /  0
    M3              268831         48712           18.12%             0 /  0 /  0
    M4              201103         49577           24.65%             0 /  0 /  0
    M5              331911         46712           14.07%             0 /  0 /  0
    M6              211026         47915           22.71%             0 /  0 /  0
    Total          1217735        219576           18.03%             0 /  0 /  0
    Tightest area (100.3, 50.2) (102.6, 52.4) um: 103% of what detailed routing can fill;
    0.1% of the die is above 100%.

The tightest spot is at the top centre, where the lanes' ports enter the crossbar. The congestion map is
``doc/images/rot_buffer_congestion.png``.

Not covered by this run: clock tree, hold repair, detailed routing and the SRAMs' clock pins on the register tree.

The floorplan check was seen to fail on bad inputs: a copy of the lane's DEF with one SRAM flipped (macros), with a
halo removed (keep-outs), with one scan input disconnected (scan), and with the top quarter of its rows removed,
which shrinks the core:

::

    check utilization  FAIL  73.1% with 2.3 points of tree and hold allowance (placed 70.8%), target 56% +- 1
    check_floorplan: 1 failed: utilization
