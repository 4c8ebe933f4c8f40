# SOURCES
# The 1 GHz grade builds the same partition with release 1.1's settings and constraints of its own.
set design rot_buffer
source [file join $flow_dir rot_buffer.tcl]
set sdc_file [file join $root_dir constraints rot_buffer_1ghz flow.sdc]

# FLOORPLAN
# The grade keeps the released core, and what its sizing and hold repair add may fill it up to 58%.
set released_core {185.328 69.660}
set utilization_bound 0.58
