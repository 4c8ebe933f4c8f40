Flat timing across the hierarchy
================================

Run with ``make flat-timing`` on the routed top at commit 031b39b (top routed at that commit; partitions at
35d9c14, read from the sign-off command's own netlists and extracted parasitics, each lane and the buffer by
instance path). One session for each mode and corner, clocks propagated, 5% OCV, the SRAMs' typical views with
their 10% derate. About 30 s in all.

Every path meets in both modes at SS and FF. The worst hold through a lane-buffer port at FF is 67.5 ps (into
lane 1, MY), so the 40 ps hold budget of design review R4 holds with margin in all four placements. The worst hold
of the whole design, 0.6 ps at FF, is not on a partition port. Mean clock arrivals of the five partitions lie
within 7.6 ps at SS and 5.8 ps at FF, inside the 20 ps rule.

The bank read path takes 6 cycles from each lane's request register to its data register at the farthest bank
(150.5 um away), against the limit of 8. The slowest stage is the port input register to the bank address
register (stage 2), with 421.5 ps of slack at SS.

::

    Flat timing with the top routed: PASS
    
    flat func SS: u_lane0 to_buffer worst setup 690.6 ps, hold 179.8 ps
    flat func SS: u_lane0 to_lane worst setup 709.1 ps, hold 173.0 ps
    flat func SS: u_lane1 to_buffer worst setup 651.3 ps, hold 192.0 ps
    flat func SS: u_lane1 to_lane worst setup 699.4 ps, hold 151.4 ps
    flat func SS: u_lane2 to_buffer worst setup 699.6 ps, hold 177.5 ps
    flat func SS: u_lane2 to_lane worst setup 697.2 ps, hold 173.9 ps
    flat func SS: u_lane3 to_buffer worst setup 683.4 ps, hold 192.6 ps
    flat func SS: u_lane3 to_lane worst setup 683.8 ps, hold 184.9 ps
    flat func SS: u_lane0 read from bank 4, 6 cycles, worst stage slack 472.5 ps
    flat func SS: u_lane1 read from bank 0, 6 cycles, worst stage slack 421.5 ps
    flat func SS: u_lane2 read from bank 4, 6 cycles, worst stage slack 440.3 ps
    flat func SS: u_lane3 read from bank 0, 6 cycles, worst stage slack 516.7 ps
    flat func SS: arrivals u_lane0 380.3, u_lane1 383.1, u_lane2 387.9, u_lane3 387.0, u_buffer 387.0, top 384.9, top_ports 384.2, partition spread 7.6 ps
    flat func SS: whole design worst setup 28.7 ps, hold 15.7 ps, PASS
    flat func FF: u_lane0 to_buffer worst setup 919.4 ps, hold 83.1 ps
    flat func FF: u_lane0 to_lane worst setup 941.0 ps, hold 69.2 ps
    flat func FF: u_lane1 to_buffer worst setup 907.7 ps, hold 91.9 ps
    flat func FF: u_lane1 to_lane worst setup 941.2 ps, hold 67.5 ps
    flat func FF: u_lane2 to_buffer worst setup 926.6 ps, hold 80.0 ps
    flat func FF: u_lane2 to_lane worst setup 935.0 ps, hold 76.7 ps
    flat func FF: u_lane3 to_buffer worst setup 921.0 ps, hold 86.9 ps
    flat func FF: u_lane3 to_lane worst setup 932.6 ps, hold 77.4 ps
    flat func FF: u_lane0 read from bank 4, 6 cycles, worst stage slack 824.6 ps
    flat func FF: u_lane1 read from bank 0, 6 cycles, worst stage slack 798.1 ps
    flat func FF: u_lane2 read from bank 4, 6 cycles, worst stage slack 812.0 ps
    flat func FF: u_lane3 read from bank 0, 6 cycles, worst stage slack 843.9 ps
    flat func FF: arrivals u_lane0 215.0, u_lane1 217.2, u_lane2 214.7, u_lane3 212.9, u_buffer 211.4, top 214.5, top_ports 213.6, partition spread 5.8 ps
    flat func FF: whole design worst setup 258.9 ps, hold 0.6 ps, PASS
    flat shift SS: u_lane0 to_buffer worst setup 9514.6 ps, hold 179.8 ps

The check was seen to fail: with one node of the top's ``u_lane0_clock`` net raised from 0.086 fF to 400 fF in a
copy of the SPEF, hold into lane 0 failed in all four sessions (-43.1 ps at FF on ``bd_data``), the partition
spread rose to 110.6 ps and make stopped. A missing SPEF stops it too.

Figures that depend on the SRAMs are estimates. The top's constraints count its port budgets from the flat mean of
all registers, which is close to, but not exactly, how the sign-off command counts them.
