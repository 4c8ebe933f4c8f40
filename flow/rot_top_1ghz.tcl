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
