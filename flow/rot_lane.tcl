# SOURCES
set sdc_file [file join $root_dir constraints rot_lane flow.sdc]
set macro_lefs [list [file join $root_dir macros sram_1r1w_128x64 sram_1r1w_128x64.lef]]
set macro_libs [list [file join $root_dir macros sram_1r1w_128x64 sram_1r1w_128x64.lib]]
set top_layer M5

# FLOORPLAN
set utilization 0.56
set aspect_ratio 4.0
set core_margin 1.08
set repair_allowance 0.04
set hold_buffers_per_input 5
set tree_sinks_per_buffer 10
set tree_buffer_master BUFx4_ASAP7_75t_R
set macro_halo {2.0 2.0}
set row_min_width 14.0

# The decoder's context SRAM sits at the outer (west) end beside the stream pins and the encoder's at the inner
# end beside the buffer port, both against the north edge with their pins toward the logic between them.
set macro_gap 0.0
set macro_groups {
    {sram_1r1w_128x64 u_dec* west top MY}
    {sram_1r1w_128x64 u_enc* east top R0}
}

# The buffer-facing edge is south in R0. Stream and register pins take its outer (west) end and the buffer port
# its inner end. Clock and scan pins sit in the middle, where the top's trees reach all four lanes alike.
set pin_layer M5
set pin_groups [list \
    [list south {$core_margin + 1.0} 1 \
        {rst_n in_valid in_last in_data in_credit out_credit out_valid out_last out_data cfg_* stat_*}] \
    [list south {$die_width / 2} 0 {clk scan_en scan_in scan_out}] \
    [list south {$die_width - $lane_port_inset} -1 $lane_port_order]]

# POWER
# Straps as layer, width, spacing, pitch and offset from the core's lower left corner.
set supply_pin_layer M5
set straps {
    {M5 0.12 0.072 5.4 0.3}
}

# SCAN
set scan_chains 4

# PLACEMENT
set place_density 0.60
set signal_layers M2-M5
set clock_layers M4-M5

# GLOBAL ROUTE
set layer_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25}
