source [file join [file dirname [file dirname [file normalize [info script]]]] common.tcl]
open_stage scan
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# SOUTH CHANNEL TRIAL
# A trial level of the south row channel names steps that change regions and cells before global placement, and
# may draw the placement with another seed.
set placement_options {}
if {[info exists south_channel_steps]} {
    source [file join $flow_dir rot_top south_channel.tcl]
    foreach step $south_channel_steps {
        $step
    }
}
if {[info exists south_channel_seed]} {
    set placement_options [list -random_seed $south_channel_seed]
}

# GLOBAL PLACEMENT
# The partitions are fixed, and the dispatcher, the merger and the ring node stay in their regions.
global_placement -timing_driven -density $place_density {*}$placement_options

# SCAN CHAINS
source [file join $flow_dir rot_top scan_chains.tcl]

# SCAN ENABLE TREE
source [file join $flow_dir rot_top scan_enable_tree.tcl]

# REPAIR
# Every port gets a buffer of its own.
repair_placed_design
repair_timing -setup

# SPARE CELLS
# A speed grade's level places its spare islands after repair, so that tie fanout repair leaves their tie cells
# alone. They are legalized with the rest and then fixed (FIRM in the database, FIXED in DEF).
set spare_cells {}
if {[info exists spare_islands]} {
    source [file join $flow_dir spares.tcl]
}

# DETAILED PLACEMENT
legalize_placement
foreach inst $spare_cells {
    $inst setPlacementStatus FIRM
}

# UTILIZATION
# The top's own cells (taps included, fill and decap aside) over its free area, which is the core less the
# partitions and their halos within it, as placed and with the allowances for hold buffers and the clock tree.
set block [ord::get_db_block]
set cells [census]
set core [$block getCoreArea]
lassign [lmap value $macro_halo {ord::microns_to_dbu $value}] halo_x halo_y
set partition_area 0.0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set width [expr {min([$box xMax] + $halo_x, [$core xMax]) - max([$box xMin] - $halo_x, [$core xMin])}]
    set height [expr {min([$box yMax] + $halo_y, [$core yMax]) - max([$box yMin] - $halo_y, [$core yMin])}]
    set partition_area [expr {$partition_area + [ord::dbu_to_microns $width] * [ord::dbu_to_microns $height]}]
}
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set free_area [expr {$core_area - $partition_area}]
set planned_area [expr {[dict get $cells cell_area] + [dict get $cells hold_area] + [dict get $cells tree_area]}]
set utilization [open [file join $report_dir utilization.rpt] w]
foreach {name value} [list flops [dict get $cells flops] cell_area_um2 [dict get $cells cell_area] \
        core_area_um2 $core_area partition_area_um2 $partition_area free_area_um2 $free_area \
        free_utilization_pct [expr {100 * [dict get $cells cell_area] / $free_area}] \
        planned_utilization_pct [expr {100 * $planned_area / $free_area}]] {
    puts $utilization [format "%-24s %.1f" $name $value]
    puts [format "utilization %-24s %.1f" $name $value]
}
close $utilization

save_stage place
write_def [file join $build_dir place.def]
report_design_area
