# SOURCES
# The partitions enter as their abstracts and slow timing views.
set sdc_file [file join $root_dir constraints rot_top flow.sdc]
set partition_masters {rot_lane rot_buffer}
if {![info exists partition_builds]} {
    set partition_builds {rot_lane rot_lane rot_buffer rot_buffer}
}
proc partition_build {partition} {
    file join $::root_dir build [dict get $::partition_builds $partition]
}
set macro_lefs {}
set macro_libs {}
foreach partition $partition_masters {
    lappend macro_lefs [file join [partition_build $partition] views $partition.lef]
    lappend macro_libs [file join [partition_build $partition] views ${partition}_ss.lib]
}
set top_layer M7

# FLOORPLAN
# The width is two lanes side by side with one lane channel between them, and the height half of it. The
# height that the two lane rows and the buffer leave over is shared by the two row channels above and below the
# buffer. Both kinds of channel stay at or under the channel limit.
set aspect_ratio 2.0
set channel_limit 8.0
set row_channel_min 3.0
set macro_halo {1.0 1.0}
set row_min_width 14.0

# Allowances for what later stages add: a hold buffer on every partition input and the clock tree.
set hold_buffers_per_input 1
set tree_sinks_per_buffer 10
set tree_buffer_master BUFx4_ASAP7_75t_R

# Lanes by instance pattern, orientation and corner. The lower pair mirrors the upper pair, and each lane's
# buffer port ends up at the inner end of its buffer-facing edge.
set lane_placements {
    {*lane*0* R0   north west}
    {*lane*1* MY   north east}
    {*lane*2* MX   south west}
    {*lane*3* R180 south east}
}

# Unit regions as name, instance pattern, patterns left out, and the part of the middle row they take. The dispatcher fills the west end of the middle row and
# the merger the east end. The ring node takes the corner of the west end where the channel under the buffer
# meets it, since its wires arrive along that channel from the south edge. The registers that carry a stream
# across the die (g_far) stay free, so that the placer puts them midway.
set ring_node_size {16.0 12.0}

# The strip outside the regions at the die's west and east edges also takes the first M7 strap, whose via stacks
# down to the rails leave few horizontal tracks, so that the units' own wires don't have to cross it.
set region_edge_margin 7.0
set unit_regions {
    {dispatch  {u_dispatch.*}  {*g_far*} west}
    {merge     {u_merge.*}     {*g_far*} east}
    {ring_node {u_ring_node.*} {}        ring}
}

# PINS
# Groups as edge, layer, centre along the edge, pin pitch and ports (a bus by its name, or single bits). The
# ring, clock and reset pins go up the channel between lanes 2 and 3 on M5. That channel is just under 8 um
# wide, so they take every second track (0.096 um) to fit 70 pins into 6.7 um. Scan pins sit on M7 under the middle of the lower lanes, where the
# lanes' own scan pins are straight above, and under the lane channel for the buffer's and the top's chains.
# The stream pins spread over most of the middle row's height, since at a closer pitch their wires crowd the
# horizontal tracks where they enter the dispatcher's and the merger's regions.
set stream_pin_pitch 0.768
proc scan_bits {chains} {
    set bits {}
    foreach direction {scan_in scan_out} {
        foreach chain $chains {
            lappend bits "$direction\[$chain\]"
        }
    }
    return $bits
}
set pin_groups [list \
    [list west M4 {$die_height / 2} $stream_pin_pitch {s_axis_tdata s_axis_tvalid s_axis_tlast s_axis_tdest s_axis_tready \
        s_axis_lane_ready}] \
    [list east M4 {$die_height / 2} $stream_pin_pitch {m_axis_tdata m_axis_tvalid m_axis_tlast m_axis_tdest m_axis_tready}] \
    [list south M5 {$die_width / 2} 0.096 {ring_in_valid ring_in_data ring_clk ring_rst_n core_clk core_rst_n \
        ring_out_valid ring_out_data}] \
    [list south M7 {$lane_width / 2} 0.192 [scan_bits {0 1 2 3 8 9 10 11}]] \
    [list south M7 {$die_width - $lane_width / 2} 0.192 [scan_bits {4 5 6 7 12 13 14 15}]] \
    [list south M7 {$die_width / 2} 0.192 [concat scan_en [scan_bits {16 17 18 19 20}]]]]

# POWER
# Straps as layer, width, spacing, pitch and offset. The core grid's M7 straps cross the top's rows and the lanes
# and reach the rails through via stacks. M8 and M9 carry power alone, and their supply pins on M9 take the bumps.
# M6 straps lie over the lanes alone, where they join the lanes' M5 supply pins. In the top's own rows they would
# run along the rails and leave the rails under them no way up to M7.
set supply_pin_layer M9

# The M7 straps' offset keeps their via stacks clear of the buffer's west corners, where wires turn into the row
# channels. Fed at the bumps alone, the drop is mostly spread along M8 and M9, which carry no signals, so their
# straps are as wide as the kit allows (2 um) and as close as the 1 um spacing rule lets a pair of them stand.
set straps {
    {M7 0.544 0.096 10.8 2.7}
    {M8 2.0 1.0 6.0 3.0}
    {M9 2.0 1.0 6.0 3.0}
}
# Over each lane, M6 straps a rail every 8.64 um join the lane's M5 supply pins, and over the buffer, M7 straps a
# rail every 2.432 um join its M6 supply pins, as the specification sizes them for each partition's current. In
# both the rails lie half a pitch apart, mirror images about the partition's middle, where the offset from the
# partition's edge puts them.
set lane_straps {
    {M6 0.288 4.032 8.64 1.35}
}
set buffer_straps {
    {M7 0.544 0.672 2.432 0.72}
}

# The platform gives M8 and M9 no resistance, on which OpenROAD's drop analysis stops (PSM-0021). These are
# the extraction rules' figures.
set power_layer_rc {M8 8.4e-3 M9 8.9e-3}

# SCAN
# The top stitches its own chains, each in one clock domain: 18 (west) and 19 (east) over the core_clk
# registers and 20 over the ring_clk registers. The lower chains belong to the partitions.
set scan_chains {18 core_clk 19 core_clk 20 ring_clk}

# PLACEMENT
# A closer placement keeps the units' wires short, which relieves routing more than spreading the cells does.
set place_density 0.75
set signal_layers M2-M7
set clock_layers M4-M7

# GLOBAL ROUTE
# The vertical layers and M6, which crosses the lanes, keep less in reserve than M2 and M4 among the rails.
set layer_adjustments {M2 0.25 M3 0.15 M4 0.2 M5 0.15 M6 0.1 M7 0.1}

# SCAN ENABLE TREE
# Levels from the leaves up as buffer, most loads and widest span of a cluster in um. The placer's own buffers
# on scan_en form a chain, so they are taken out and the net is rebuilt as a tree of clusters by place. The
# tree's buffers and nets are kept from later repair, which would otherwise size them down and chain them again.
set scan_enable_levels {
    {BUFx4f_ASAP7_75t_L 24 30}
    {BUFx8_ASAP7_75t_L 10 80}
    {BUFx12f_ASAP7_75t_L 6 120}
    {BUFx12f_ASAP7_75t_L 3 200}
    {BUFx12f_ASAP7_75t_L 2 1000}
}
set scan_enable_root_buffer BUFx12f_ASAP7_75t_L

# CLOCK TREE
# Clock wires are estimated as M5, on which the tree's long wires will run, and the tree is built of LVT buffers
# for a short insertion delay.
set clock_wire_layer M5
set tree_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set tree_root_buffer BUFx12f_ASAP7_75t_L
set tree_cluster_size 16
set tree_cluster_diameter 20

# The partitions' registers and the top's stay within 20 ps of each other's mean clock arrival at SS and FF, so
# that the partition ports' 40 ps hold margin covers the skew. Branches are balanced at SS to half of that.
set partition_clock_buffer BUFx12f_ASAP7_75t_L
set delay_buffer BUFx2_ASAP7_75t_R
set balance_tolerance 8.0
set balance_rounds 80

# After routing, a branch may give up all its delay buffers or take this many more, and a branch that keeps them
# may change their threshold voltage.
set balance_eco_limit 3
set delay_flavours {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL}

# REPAIR
# Setup keeps a margin for extraction. Hold keeps one for the fast corner's extracted wires, which read a scan hop
# 12 ps shorter than the global routes did and left it 1 ps short at sign-off with a margin of 12.
set setup_margin 20
set hold_margin 20

# ROUTING
# Fillers of each threshold voltage, so that every gap takes the implant of its neighbours.
set fill_cells {}
foreach flavour {R L SL} {
    lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
