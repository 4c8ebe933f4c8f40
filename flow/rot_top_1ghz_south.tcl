# SOURCES
# The south row channel's best trial layout of the grade's top, which the release does not build.
source [file join $flow_dir rot_top_1ghz.tcl]

# SOUTH CHANNEL TRIAL
# The crossing streams and the ring bus over the lanes with buffers at their ends, the far stages and end buffers
# at the regions' south ends, each lane's gates of the dispatcher and the merger in their regions, the register
# file with the ring node, and the buffer's south-west corner free of cells.
set south_channel_steps {
    cross_stream_buffers cross_ring_buffers cross_wire_layers south_end_boxes lane_gates_in_units
    ring_node_register_file buffer_corner_clear
}
set south_channel_route_steps {cross_wire_layers}
