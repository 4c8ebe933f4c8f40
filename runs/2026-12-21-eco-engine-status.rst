Engine status ECO on the released top
=====================================

Release 1.1 adds the core-domain register ``ENGINE_STATUS`` (address 0x1A) to the released top as a functional
ECO on its routed database. The partitions and the release 1.0 databases stay as released, and ``rtl/`` and
``tb/`` still build release 1.0: the RTL and bench changes are patches in ``eco/engine_status/``, which make
applies to a copy under ``build/eco/engine_status/src/``. The design has no spare cells, so this is an all-layer
ECO: new cells are placed in free rows, and wires on every routing layer may change.

This record covers the development of the ECO on the working build, whose partitions and top were copied from the
release 1.0 build (checksums of the routed DEFs and the partitions' views equal). The release build from a clean
checkout is recorded in the release 1.1 record.

Flow
----

==================================  =========================================================================
step                                what it does
==================================  =========================================================================
``make eco-src``                    copies ``rtl/`` and ``tb/`` and applies ``rtl.patch`` and ``tb.patch``
patched synthesis                   the top from the patched RTL, with the same script and settings as 1.0
``scripts/eco_cones.py``            compares every input of every register, clock gate and macro between
                                    the released and the patched synthesis, lists new and changed ones, and
                                    writes the patch: new cells, their connections, and the changed pins
``flow/rot_top/eco.tcl``            the ECO on a copy of the released ``final.odb``
``signoff/rot_top_engine_status``   the ECO's sign-off configuration
==================================  =========================================================================

The patch finder simulates both netlists over 4,096 random patterns of the same register outputs, ports and macro
outputs, and ABC's ``cec`` proves every input that simulation finds equal. When ABC finds a difference, its
counterexample joins the patterns and the comparison runs again; six counterexamples were needed. A gate of the
patched netlist whose output equals a net of the released one (by simulation, then proved by ABC) is not copied:
the copy joins that net instead.

The ECO script then, with every released cell locked from the start to detailed routing:

- removes the fill, starts an incremental global route, creates the patch's cells, and moves each changed
  register's input to its new cone; the released gates that then drive nothing are removed, back to registers,
  ports and macros;
- places each new cell where its connections pull it, in the unit region of the released cells that it connects
  to (the output side's transfer flops go to the merger's region), since the free rows are at the ends of the
  middle row and the row channels are full (the congestion record of release 1.0);
- joins clock pins, scan enables and nets with many loads at their copy nearest the new cell;
- stitches the new flops into the top's core chain whose flop is nearest, at one link, in an order that walks
  from one end of the link to the other;
- gives every new pin on a released net a tap buffer beside that net's driver, so that the released net gains one
  short branch, and repair, which may not touch a released cell or net, works on the new net;
- repairs design rules, setup and hold on the new nets only, legalizes the new cells, destroys the wires of every
  net whose pins changed, ends the incremental global route, routes in detail, fills, and writes the database,
  DEF, netlist and the router's extraction.

The patch
---------

From the released synthesis (11,954 cells) and the patched one (12,168 cells):

====================================  ======
figure                                value
====================================  ======
register, clock gate and macro pins   14,198 compared, 17 changed
registers added                       34
clock gates added                     4
gates copied                          221
cells of the patch                    259
released nets reused by the patch     64
released nets that the patch reads    106
====================================  ======

The changed pins are the D inputs of ``u_core_regs.ring_rdata[4:0]`` (the read multiplexer's new entry) and of
eleven ring node registers (``core_index``, ``core_wdata``, ``core_write``, ``reply[25]``, ``state[2:1]``), whose
address range now takes 0x1A as a core register.

The sign-off targets were set from these figures before the release build's ECO ran: cells added at most
259 + 106 + 130 = 495 (the patch, a tap on each released net that it reads, and half the patch again for repair),
nets rerouted at most four for each new cell (1,980), and no released cell moved or resized. The rule for the
targets was fixed after the development runs below, which showed how many buffers repair adds and how many
neighbouring nets the router moves.

Result on the working build
---------------------------

The layout: 445 cells added (259 of the patch, 113 taps, 73 repair buffers), 62 released gates and buffers
removed, 572 nets whose pins changed. The new flops went into chain 19 at one link beside the merger, which is
now 3,205 flops long. The router's own timing after extraction: setup +27.6 ps at SS, hold +28.0 ps at SS and
+9.2 ps at FF, against +24.5, +28.0 and +9.2 ps for the released top.

The ECO's whole sign-off run ended SIGNOFF PASS (30 passed; antenna, rebuilt, faults and record not applicable,
the last since the run wrote the figures with ``--record``). Its lines for the ECO:

::

    PASS  frozen       7 of 7 items passed
        pass ports: 0 changes
        pass clock_tree: 0 changes
        pass placement: 0 changes
        pass pins: 0 changes
        pass pin_order: 0 changes
        pass outline: 0 changes
        pass listed: 0 frozen.except names that match no change
    PASS  equiv        6 of 6 items passed
        outputs pass 106 of 106 outputs proved equal to the synthesised netlist
        registers pass 6507 of 6507 registers' next states proved equal to the synthesised netlist
        clocks pass 6507 of 6507 registers' clocks and edges proved equal to the synthesised netlist
        resets pass 6507 of 6507 registers' resets and sets proved equal to the synthesised netlist
        macros pass 961 of 961 macro inputs proved equal to the synthesised netlist
    PASS  slack        36 of 36 items passed
        setup/func/SS 0.031571 ns, s_axis_tdest[1] to u_dispatch.g_lane[1].held[4]$_SDFF_PP0_/D
        hold/func/SS 0.026436 ns
        hold/func/FF 0.008632 ns
    PASS  goals        6 of 6 items passed
        cells_added pass 445 (at most 495)
        cells_moved pass 0 (at most 0)
        cells_resized pass 0 (at most 0)
        nets_rerouted pass 1707 (at most 1980)
    PASS  ir           drop/VDD 1.8691 %, drop/VSS 1.6397 % (at most 2.5)
    PASS  drc, lvs, levels (both partitions' runs PASS)

The incremental global route ended with 58 gcell edges over their adjusted capacity (59 tracks, all with free
tracks), against 14 in release 1.0's routing stage; the detailed router ended with no violation. While this run
went, the bench patch gained the flooding case of the resets run, and the run's later steps, its mutants among
them, read the newer bench; the release build's run read one version throughout.

The worst setup path is the released one from ``s_axis_tdest`` into the dispatcher, +31.6 ps against +32.5 ps at
release 1.0; the ECO does not touch it, and the 0.9 ps come from neighbouring wires that the router moved.
``nets_rerouted`` is 1,707 where the ECO changed the pins of 572 nets: the incremental global route reroutes nets
around its congestion, and the detailed router moves neighbours to clear its violations.

Attempts on the way
-------------------

================  =================================================================================================
attempt           outcome
================  =================================================================================================
patch 1           On the first RTL of the change, whose transfer registers took TLAST and TDEST at the ports:
                  structural signatures of the cones (cell, pin and inputs' signatures) read 975 pins as changed,
                  since synthesis of the patched top rebuilt unchanged logic in other shapes. Not used.
patch 2           Signatures through buffers, inverter pairs and cell functions: 878 pins. Not used.
patch 3           Random simulation and one ABC proof: 5 pins changed. ABC reports only the first output that
                  differs, so the ring node's changed registers stayed hidden. Not used.
patch 4           The RTL as released in 1.1 (port flops and the skid register, after design review row E12),
                  with ABC's counterexamples fed back until it proves the rest: 17 pins changed, the patch above.
ECO 1 to 3        Stopped in the script: a scan enable branch that the database keeps as do-not-touch, a net that
                  the patch reuses removed by the sweep before it was joined, and chains traced without their
                  port and hold buffers.
ECO 4             Routed, ended in the script before its reports. Every new cell had joined the dispatcher's
                  region, so the flop on ``m_axis_tready`` sat 250 um from its port: setup -92 ps at placement.
ECO 5, 6          The output side's flops guided to the merger: setup met, but hold -51.5 ps at that flop and 29
                  pins over the slew limit, on released nets that had gained new loads far away, which repair may
                  not buffer. Run 6 meant to add a buffer ahead of each new flop input and added none (a name
                  pattern that matched no scan flop).
ECO 7             Tap buffers beside the drivers of released nets: the router's checks pass. The frozen check found
                  6 released cells moved by up to 0.2 um, by the legalization inside repair, and 1,561 nets
                  rerouted.
ECO 8             Released cells locked through repair: 0 moved. Its first whole sign-off run failed parasitics,
                  power and IR: the new cells' names had plain brackets where the released ones are escaped, so
                  the extraction's pins did not match them. ``levels`` was open because the working build held
                  partition runs from before release 1.0.
ECO 9             Escaped names; stopped at a port bit's net, which keeps its plain index.
ECO 10            The ECO above. Its first whole run failed only ``levels``, since the working build's partition
                  GDS were not the files that the released partition runs had judged (a GDS carries its write
                  time). With the release build's partitions copied in, the second run passed.
================  =================================================================================================

Not done here
-------------

The project's checks and flat timing on the ECO's top, and the hand-off, are in the release 1.1 record. No sign-off
run was made with ``--release`` on the working build.
