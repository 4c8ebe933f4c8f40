# SOURCES
# The 1 GHz grade builds the same partition with release 1.1's settings and constraints of its own.
set design rot_lane
source [file join $flow_dir rot_lane.tcl]
set sdc_file [file join $root_dir constraints rot_lane_1ghz flow.sdc]

# FLOORPLAN
# The grade keeps the released core, and what its sizing and hold repair add may fill it up to 58%.
set released_core {159.840 39.420}
set utilization_bound 0.58

# SPARE CELLS
# Two rows of ten islands, the first under the context SRAMs across the whole core, the second between them.
set spare_islands {
    {9 8} {25 8} {41 8} {57 8} {73 8} {89 8} {105 8} {121 8} {137 8} {153 8}
    {26 30} {38.2 30} {50.4 30} {62.7 30} {74.9 30} {87.1 30} {99.4 30} {111.6 30} {123.9 30} {136.1 30}
}
set spare_clock clk
