First synthesis of every level
==============================

Run at commit 233cabd from an empty build folder (``make synth-rot_lane synth-rot_buffer synth-rot_top``, the top
with the partitions as black boxes), SS corner, LVT, RVT and SLVT libraries, 1.176 ns.

The run decided the tile width and gave the numbers for the outlines.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - flops
     - area (um2, with macros)
     - SLVT
     - plan (cells)
   * - rot_lane
     - 13,872
     - 4,472
     - 2,942.9
     - 0.4%
     - 20,000
   * - rot_buffer
     - 6,774
     - 1,933
     - 6,581.3
     - 0.0%
     - 19,000
   * - rot_top (own logic)
     - 11,954
     - 6,473
     - 2,490.4
     - 0.1%
     - 12,000

Counts are before scan, clock tree and repair. The four lanes, the buffer and the top come to 74,216 cells
against the plan's 111,000 as placed.

Tile width
----------

The width that comes nearest 20,000 cells a lane is the widest allowed, 128, which is also the plan's. The lane
stays 6,100 cells under its estimate because the strip buffers came out smaller than planned: the decoder's strip
is one delay line of 7W+8 pixels instead of ten rows, and the encoder's keeps one band and three working rows
instead of a double buffer. The buffer is small because at 128 the block permutation reduces to wiring and the
crossbars are plain multiplexers. No logic was added to reach the estimate. ``TILE_W`` stays at 128.

Timing
------

Synthesis trades spare time for area, so its own estimate lands just above zero (lane +4 ps, buffer +17 ps, top
+91 ps). Timed without wires in the open timer with the functional constraints, the lane has +137 ps and the
buffer +194 ps. The latest paths were in the decoder's cycle B (``qe`` to ``unit_count``), the pool's owner table
and, at the top, ``m_axis_tready`` into the merger's output register. The SLVT share stays under 1% at every level, against the cap of 25%.
