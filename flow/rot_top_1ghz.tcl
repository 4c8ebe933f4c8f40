# SOURCES
# The 1 GHz grade builds the same top with release 1.1's settings, on the grade's partitions and with
# constraints of its own.
set design rot_top
set partition_builds {rot_lane rot_lane_1ghz rot_buffer rot_buffer_1ghz}
source [file join $flow_dir rot_top.tcl]
set sdc_file [file join $root_dir constraints rot_top_1ghz flow.sdc]

# REPAIR
# The stream inputs' hold padding lies on the shared trunk ahead of their loads, so every ps of hold margin there
# is a ps of setup lost at 1 GHz. The grade keeps the partitions' hold margin.
set hold_margin 12

# FLOORPLAN
# The status registers that sample the stream ports join the units at those ports, so that their inputs come
# straight from the pins.
set unit_regions {
    {dispatch  {u_dispatch.* u_engine_status.in_valid*}  {*g_far*} west}
    {merge     {u_merge.* u_engine_status.out_ready*}    {*g_far*} east}
    {ring_node {u_ring_node.*}                           {}        ring}
}

# CLOCK TREE
# The registers on each edge's stream ports get a branch of their own, balanced to the top's mean arrival at both
# corners. In the tree they arrived up to 30 ps early at SS and 17 ps late at FF, which took that much from both
# setup and hold of the port paths. Groups as input ports and output ports.
set port_branch_groups {
    west {{s_axis_tdata* s_axis_tvalid s_axis_tlast s_axis_tdest*} {s_axis_tready s_axis_lane_ready*}}
    east {{m_axis_tready} {m_axis_tdata* m_axis_tvalid m_axis_tlast m_axis_tdest*}}
}
set port_branch_cluster 16
set port_branch_leaf_buffer BUFx6f_ASAP7_75t_L

# TIMING ECO
# After the balance, repair aims at this setup margin on the extracted wires, for the views and flat timing.
set eco_setup_margin 20

# SPARE CELLS
# Islands in both row channels, in the dispatch and merger regions beside the die's edges and in the ring node
# region. The south channel keeps the band from x = 60 to 160 um free for its routing.
set spare_islands {
    {20 121.5} {69 121.5} {118 121.5} {166 121.5} {215 121.5} {264 121.5} {312 121.5}
    {15 44.3} {45 44.3} {161 44.3} {211 44.3} {262 44.3} {312 44.3}
    {69 48.5}
    {12 70} {40 70} {67 70} {12 96} {40 96} {67 96}
    {265 70} {292 70} {320 70} {265 96} {292 96} {320 96}
}
set spare_clock core_clk
set spare_region_clocks {ring_node ring_clk}
set spare_reach_bands {
    {60 41.58 160 46.98 50}
}
