# SOURCES
set sdc_file [file join $root_dir constraints rot_buffer flow.sdc]
set macro_lefs [list [file join $platform_dir lef fakeram_256x64.lef]]
set macro_libs [list [file join $platform_dir lib NLDM fakeram_256x64.lib]]
set top_layer M6

# FLOORPLAN
set utilization 0.56
set aspect_ratio 2.67
set core_margin 1.08
set repair_allowance 0.04
set hold_buffers_per_input 5
set tree_sinks_per_buffer 10
set tree_buffer_master BUFx4_ASAP7_75t_R
set macro_halo {2.0 2.0}
set row_min_width 14.0

# Four banks at each end, centred in height, pins toward the crossbar in the centre. The gaps between them carry
# the pin wires and hold no rows.
set macro_gap 4.0
set macro_groups {
    {fakeram_256x64 *bank*[0-3]* west centre MY}
    {fakeram_256x64 *bank*[4-7]* east centre R0}
}

# Each lane's port faces that lane: lanes 0 and 1 above, 2 and 3 below, the even lanes in the west half. All four
# meet at the centre. Clock, reset and scan enable come down the channel between lanes 0 and 1, and the scan
# chains and bank status leave through the channel between lanes 2 and 3, which the ring and scan pins use.
set pin_layer M5
set west_of_centre {$die_width / 2 - $channel_width / 2 - $lane_port_inset}
set east_of_centre {$die_width / 2 + $channel_width / 2 + $lane_port_inset}
set pin_groups [list \
    [list north $west_of_centre -1 [lmap port $lane_port_order {string cat l0_ $port}]] \
    [list north $east_of_centre 1 [lmap port $lane_port_order {string cat l1_ $port}]] \
    [list south $west_of_centre -1 [lmap port $lane_port_order {string cat l2_ $port}]] \
    [list south $east_of_centre 1 [lmap port $lane_port_order {string cat l3_ $port}]] \
    [list north {$die_width / 2} 0 {clk rst_n scan_en}] \
    [list south {$die_width / 2} 0 {scan_in scan_out stat_free}]]

# POWER
# Straps as layer, width, spacing, pitch and offset from the core's lower left corner.
set supply_pin_layer M6
set straps {
    {M5 0.12 0.072 5.4 0.3}
    {M6 0.288 0.096 5.4 0.513}
}

# SCAN
set scan_chains 2

# PLACEMENT
set place_density 0.60
set signal_layers M2-M6
set clock_layers M4-M6

# GLOBAL ROUTE
set layer_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25}
