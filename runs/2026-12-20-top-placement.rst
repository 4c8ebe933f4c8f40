Top placement with partition abstracts
======================================

Run at commit a956e74: ``make abstracts place-rot_top groute-rot_top``. The partitions' abstracts (LEF and one
Liberty view a corner, each corner in a session of its own, from constraints without the environment's drivers)
come from their placed databases, so they carry no clock insertion delay.

Outline and channels
--------------------

The top is derived from the partitions' outlines. Two lanes side by side with a channel between them give the
width, and the die is exactly 2:1.

- Width 2 x 162.0 um + 7.992 um = 331.992 um. The lane channel is the largest whole number of sites under 8 um.
- Height 165.996 um; the rows end at 165.78 um, the last whole row pair.
- Channels above and below the buffer: (165.78 - 2 x 41.58 - 71.82) / 2 = 5.40 um.
- Lanes at R0 (north-west), MY (north-east), MX (south-west) and R180 (south-east). All four buffer ports face
  the buffer, with their pins within 0.43 um of the buffer's matching pins and on the top's M5 tracks. The mirrored
  lanes are on track only because their origin, 169.992 um, is an odd multiple of 0.024 um; a 7.938 um channel puts
  every one of their 164 port pins off track, and the floorplan now stops on that.

The top's own cells fill 26.8% of the free area (core less partitions and halos), since the outline is set by the
partitions and the ends of the middle row are mostly empty.

Results
-------

::

    WNS -945.4 ps, TNS -1,291,660 ps (SS, partitions' SS views)
    scan_en group: 3,822 endpoints failing; inputs, outputs, core_clk and ring_clk: no violation,
    worst register or partition path +81.1 ps
    global route overflow: M2 30, M3 106, M4 42, M5 71, M6 70, M7 49 (368 in total)

Every failing endpoint is a scan enable pin. The flow's constraints leave ``scan_en`` free so that shift paths get
hold repair, and so time it at the functional period with half the period as input delay; the buffers that repair
added for slew form a slow chain. In sign-off, ``scan_en`` is held at 0 in mode func and timed at 10 ns in mode
shift, so the miss belongs to the flow, not to a mode. The overflow sits where wires leave the west region: the
buffer's north-west corner (73 gcells), the input pins on the west edge (43) and the ring node's corner at the
buffer's south-west (27).

Early sign-off on this placement gave SIGNOFF PARTIAL with lock, placement, constrained, exceptions and sdc
passing (28,242 endpoints timed).

Not done in this run: a scan enable tree built for the top, the congestion fix, clock tree, routing and the top's
drop analysis with the partitions' power (the router's own analysis gave 1.08% on VDD with the top's 17 mW alone).
