Top back end and whole sign-off
===============================

The top was taken from its placement through a scan enable tree, clock tree, repair, routing, fill and a GDS that
merges the partitions' routed GDS (commits 031b39b to b56d76f), then judged by two whole sign-off runs with the
partitions' routed views. Neither run was made with ``--record``.

Decisions on the way
--------------------

- The scan enable, which the flow times at the functional period so that shift paths get hold repair, had grown
  a slow chain of slew buffers (WNS -945 ps at placement). It now has a buffer tree of its own.
- The top's tree keeps the mean clock arrivals of the five partitions and of its own port registers within
  19.9 ps at SS and 12.2 ps at FF (design review R4), measured after a clock balance on extracted wires.
- Hold repair at the top takes a 20 ps margin, which the fast corner's extracted wires need: the flow's worst hold
  at FF went from 0.6 ps to 8.2 ps.
- The first run's drop at the buffer partition was 2.84% on VDD and 3.43% on VSS against the top's 2.0%. The top's
  M7 straps were widened and the pitch of the M8 and M9 mesh halved, which brought the drop to 1.46%.

Runs
----

::

    run 1 (commit 13634b4):
    FAIL  crossings    28 crossings with no [[crossing]] entry (ring node to core registers)
    FAIL  slack        hold/func/FF: -0.001286 ns, u_merge.g_lane[0].g_entry[4].entry_q[6] to
                       u_merge.g_lane[2].g_entry[0].entry_q[6]/SI; 1 of 13983 endpoints
    FAIL  ir           drop/VDD: 2.8446 % (at most 2), drop/VSS: 3.4309 %, at u_buffer
    ERROR record       runs/signoff.csv has no row for rot_top

    run 2 (commit b56d76f):
    FAIL  crossings    the same 28 crossings
    FAIL  drc          rule/M7.W.2: 60 of 'Max. horizontal width of M7 : 640nm'; stock blocks have none
    OPEN  levels       both partitions' runs say OPEN (listed at the block's level)
    ERROR record       runs/signoff.csv has no row for rot_top
    26 checks passed, among them slack, clocks, ir, lvs, routing, gatesim, coverage and mutants

.. list-table::
   :header-rows: 1

   * - figure (run 2)
     - value
   * - setup slack, func, SS
     - +59.7 ps
   * - hold slack, func and shift, SS / FF
     - +19.4 / +10.3 ps
   * - setup slack, shift, SS
     - +592.8 ps
   * - clock latency, skew, port skew, slew
     - 393 ps, 59.7 ps, 22.6 ps, 40.8 ps
   * - static IR drop, top grid
     - 1.46% (estimate, partitions loaded with their own runs' power)
   * - power, all levels
     - 99.6 mW (estimate)
   * - router violations, DRC
     - 0, 60 (M7.W.2)
   * - coverage, lines / branches
     - 99.1% / 98.4%
   * - mutants, all / control
     - 96.7% / 80.0%
   * - cells, all levels
     - 74,185 at synthesis; 30,611 placed in the top

The crossings were a gap in the top's configuration: the request, acknowledge and in-reset status cross through
two-stage synchronizers, and the held access and read value are qualified by them. They are now listed, and
``signoff run signoff/rot_top.toml --only crossings`` passes (6 of 6 items) on the run 2 layout. The M7 width
markers come from the widened M7 straps; narrower straps at a closer pitch must replace them. The utilization
figure of the top (168.6%) counts the partitions' cells over the top's own core and is not a target; the
partitions' 56% is judged at their level.

Run 3
-----

After run 2 the M7 straps were narrowed to 0.608 um at a closer pitch and the partitions' clocks balanced midway
between the top's registers and its port registers (commit cdd27b4). Run 3 is a whole run with ``--record`` on
that layout, with the crossings listed in the configuration (38 minutes at 4 threads):

::

    PASS  crossings    6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    FAIL  drc          pending/rule/M7.W.2: nothing fails under the pending row: remove the row
    OPEN  levels       both partitions' runs say OPEN (listed at the block's level)
    FAIL  record       pending/*: nothing fails under the pending row rot_top:record: remove the row
    SIGNOFF FAIL rot_top (not signed off): 27 passed; failed: drc, record; open: levels

Both failures were the two pending rows written after run 2, under which nothing failed any more; they are
removed, which leaves the top open on ``levels`` alone.

.. list-table::
   :header-rows: 1

   * - figure (run 3)
     - value
   * - setup slack, func, SS
     - +54.6 ps
   * - hold slack, SS / FF
     - +38.5 / +13.5 ps
   * - clock latency, skew, port skew, slew
     - 400 ps, 62.8 ps, 31.8 ps, 36.4 ps
   * - static IR drop, top grid
     - 1.93% against 2.0% (estimate, partitions loaded with 10.99 and 52.41 mW)
   * - power, all levels
     - 99.5 mW (estimate)
   * - router violations, DRC
     - 0, 0
   * - coverage, mutants (all / control)
     - 99.1% / 98.4%, 96.7% / 80.0%

The drop margin at the top is thin, 0.07 points, and rests on the SRAM allowances.
