# SOURCES
# The 1 GHz grade builds the same partition with release 1.1's settings and constraints of its own.
set design rot_buffer
source [file join $flow_dir rot_buffer.tcl]
set sdc_file [file join $root_dir constraints rot_buffer_1ghz flow.sdc]

# FLOORPLAN
# The grade keeps the released core, and what its sizing and hold repair add may fill it up to 58%.
set released_core {185.328 69.660}
set utilization_bound 0.58

# SPARE CELLS
# Five islands in each row band south and north of the banks, one of each five at the middle column, and one in
# the middle column between the bank groups.
set spare_islands {
    {18.5 7} {55.5 7} {93.7 7} {129.5 7} {166.5 7}
    {18.5 64.8} {55.5 64.8} {93.7 64.8} {129.5 64.8} {166.5 64.8}
    {93.7 35.9}
}
set spare_clock clk
