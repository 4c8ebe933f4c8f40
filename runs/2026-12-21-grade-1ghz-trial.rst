1 GHz grade: trial layout
=========================

The trial took release 1.1's scripts and settings, changed the core period to 1.000 ns in every level's
constraints and pinned each partition's core to the released one (commit 7cfed45). The lanes and the buffer went
through the clock tree, routing and their routed views, and the top through the clock tree and routing on those
views, so that every level's paths could be read after the tree and at global route. Nothing else changed: the
partitions still timed ``scan_en`` as a functional input, and the top kept its hold margin of 20 ps.

Synthesis against 1.000 ns
--------------------------

========  ======  =====  =====  ===============
level     cells   LVT    SLVT   worst slack
========  ======  =====  =====  ===============
lane      13,945  4.7%   0.6%   -1.5 ps
buffer    6,715   2.1%   0.0%   +0.9 ps
top       12,185  2.1%   0.1%   +49.8 ps
========  ======  =====  =====  ===============

The released outlines hold the grade's netlists: the floorplan check read 55.3% (lane) and 56.0% (buffer) of
the core with the tree and hold allowances, under the grade's bound of 58%.

Worst paths by group after the tree
-----------------------------------

Setup at SS on the flow's constraints, read by ``make timing-groups-LEVEL`` on the tree stage (estimated wires)
and, for the partitions, on the routed stage. "Lost" is the launch clock's arrival less the capture clock's, with
the derates. For a port path the launch is the port delay's reference register, so the figure there also holds
the 10% between the late and early derates on about 400 ps of insertion.

.. list-table::
   :header-rows: 1

   * - level
     - group
     - worst, tree
     - worst, routed
     - lost, routed
     - worst path, routed
   * - lane
     - coder loops
     - +46.0 ps
     - +53.3 ps
     - 44.2 ps
     - ``u_decoder.sel0`` to ``u_decoder.l_shift[2]``
   * - lane
     - clock gate enables
     - +185.4 ps
     - +209.2 ps
     - 109.6 ps
     - ``u_encoder.state[0]`` to ``u_enc_strip.u_window_gate``
   * - lane
     - partition outputs
     - +81.8 ps
     - +89.1 ps
     - 35.8 ps
     - ``u_dec_strip.bw_addr[7]`` to ``bw_addr[7]``
   * - lane
     - ``scan_en``
     - +54.6 ps
     - +69.1 ps
     - 116.8 ps
     - ``scan_en`` to a clock gate's test enable
   * - buffer
     - crossbars
     - +164.7 ps
     - +188.5 ps
     - 12.9 ps
     - read crossbar select to data, lane 1
   * - buffer
     - clock gate enables
     - +164.7 ps
     - +191.7 ps
     - 104.4 ps
     - ``bw_bank_q[10]`` to a write gate of bank 3
   * - buffer
     - partition outputs
     - +77.0 ps
     - +77.3 ps
     - 33.0 ps
     - ``u_alloc.bank_free[5]`` to ``stat_free[5]``
   * - buffer
     - ``scan_en``
     - +3.1 ps
     - +72.4 ps
     - 110.0 ps
     - ``scan_en`` to a bank's output gate
   * - top
     - stream inputs
     - +10.8 ps
     - -7.0 ps
     - 81 ps
     - ``m_axis_tready`` to ``u_merge.m_axis_tdata[18]``
   * - top
     - stream outputs
     - +60.2 ps
     -
     -
     - ``u_merge.m_axis_tdata[58]`` to its port
   * - top
     - merger
     - +5.7 ps
     - +13.2 ps
     -
     - merger entry to entry
   * - top
     - dispatcher
     - +33.0 ps
     -
     -
     - ``s_axis_tdest[0]`` to ``u_dispatch.g_lane[2].held[4]``
   * - top
     - clock gate enables
     - +146.4 ps
     -
     - 161.9 ps
     - dispatcher lane FIFO full to an entry gate

The partitions close at 1 GHz on release 1.1's scripts with the router's timing at +53.3 ps (lane) and +72.2 ps
(buffer), and neither has a failing group. In the buffer, ``scan_en`` headed the paths at the tree (+3.1 ps):
the flow timed it as a functional input against the 706 ps budget's 1 GHz counterpart, and built trees for it.
The clock gates see the clock 105 to 160 ps before their registers at every level, which their enables can afford.

At the top, the routed layout missed setup at 23 endpoints by up to 7.0 ps (TNS -69.4 ps), all of them on
``m_axis_tready`` into the 66 output registers through their enable. The worst path had 650 ps outside, 81 ps
between the reference register's late arrival and the capture register's early one, three hold buffers on the
trunk (83 ps) and 115 ps of logic and wire. Its capture registers arrived 29 ps before the top's mean at SS and 17
ps after it at FF, so the branch lost on both checks.

Global route and skew
---------------------

=========  ===========================  ============================  =====================================
level      overflow at placement        overflow at routing           partition arrivals, SS / FF spread
=========  ===========================  ============================  =====================================
lane       0                            0 (router cleared)            tree skew 56.5 ps (rise)
buffer     0                            0                             tree skew 36.3 ps
top        12 edges                     76 edges after the tree       12.2 / 15.3 ps at the tree, 15.0 /
                                                                      12.0 ps routed
=========  ===========================  ============================  =====================================

The top's overflow lies in the south row channel under the buffer, between x = 77 and 153 um, as in release 1.0.

Plan from the paths
-------------------

- The partitions keep release 1.1's scripts. ``scan_en`` gets the top's four-period treatment in their flow
  constraints, which takes it out of the buffer's repair.
- The top's port registers move to clock branches of their own, balanced to the mean at SS and FF like the
  partitions, so that the stream ports stop losing to skew on both checks.
- The top's hold margin drops to the partitions' 12 ps, since on the stream inputs the hold padding sits on the
  trunk ahead of all 66 loads and costs setup one for one.
- The status registers that sample the stream ports move into the dispatcher's and the merger's regions at
  the pins.
- The south row channel's overflow is taken up after timing.
