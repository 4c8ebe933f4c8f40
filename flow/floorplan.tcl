source [file join [file dirname [info script]] common.tcl]

# NETLIST
read_netlist

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# OUTLINE
# Core area for the target utilization, counting what later stages add: a buffer on every port but the clock,
# the buffers of timing repair, hold buffers on the macro inputs, the clock tree and the taps. Taps stand in a
# checkerboard, one a row every two tap distances, with one at each row end, so their area follows the outline
# and is found in a few rounds. Rows come in pairs so that a mirrored copy keeps its rails.
set cells [census]
dict with cells {}
set flop_area [expr {$flops * [master_area $scan_flop_area_master]}]
set ports [llength [get_ports -filter "direction != inout"]]
set port_area [expr {($ports - [llength [all_clocks]]) * [master_area $port_buffer_master]}]
set repair_area [expr {$repair_allowance * ($flop_area + $logic_area)}]
set cell_area [expr {$flop_area + $logic_area + $port_area + $repair_area + $hold_area + $tree_area}]
set row_pair [expr {2 * $row_height}]
set width_step 0.432
set tap_area 0.0
for {set round 0} {$round < 4} {incr round} {
    set core_area [expr {($cell_area + $tap_area + $macro_area) / $utilization}]
    set core_height [expr {$row_pair * round(sqrt($core_area / $aspect_ratio) / $row_pair)}]
    set core_width [expr {$width_step * round($core_area / $core_height / $width_step)}]
    set taps [expr {$core_height / $row_height * ($core_width / (2 * $tap_distance) + 2)}]
    set tap_area [expr {$taps * [master_area $tap_master]}]
}
# A speed grade keeps the released core, whatever its own netlist would derive.
if {[info exists released_core]} {
    lassign $released_core core_width core_height
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

set outline [open [file join $report_dir outline.rpt] w]
foreach {name value} [list \
    flops $flops flop_area_um2 $flop_area logic_area_um2 $logic_area ports $ports port_area_um2 $port_area \
    repair_area_um2 $repair_area macro_inputs $macro_inputs hold_area_um2 $hold_area tree_area_um2 $tree_area tap_area_um2 $tap_area \
    cell_area_um2 $cell_area macro_area_um2 $macro_area core_area_um2 $core_area \
    core_width_um $core_width core_height_um $core_height die_width_um $die_width die_height_um $die_height] {
    puts $outline [format "%-16s %.4f" $name $value]
    puts [format "outline %-16s %.4f" $name $value]
}
close $outline

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source [file join $platform_dir openRoad make_tracks.tcl]

# MACROS
# Each group is a row of macros from its side of the core inward, in name order. Origins sit on the M4 pitch,
# which puts the macros' M4 pins on tracks.
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
lassign $macro_halo halo_x halo_y
set m4_pitch 0.048

foreach group $macro_groups {
    lassign $group master_name pattern side anchor orientation
    set insts [find_macros $master_name $pattern]
    if {[llength $insts] == 0} {
        error "no $master_name instance matches $pattern"
    }
    set master [$db findMaster $master_name]
    set width [ord::dbu_to_microns [$master getWidth]]
    set height [ord::dbu_to_microns [$master getHeight]]
    set y [dict get [list top [expr {$core_y1 - $height}] centre [expr {($core_y0 + $core_y1 - $height) / 2}]] $anchor]
    set y [expr {$m4_pitch * floor($y / $m4_pitch)}]
    if {$side eq "west"} {
        set x $core_x0
        set step [expr {$width + $macro_gap}]
    } else {
        set x [expr {$core_x1 - $width}]
        set step [expr {-$width - $macro_gap}]
    }
    foreach inst $insts {
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
        odb::dbBox_create $inst [ord::microns_to_dbu $halo_x] [ord::microns_to_dbu $halo_y] \
            [ord::microns_to_dbu $halo_x] [ord::microns_to_dbu $halo_y]
        set x [expr {$x + $step}]
    }
}

# TAPS
# Row pieces too short for a tap are removed, so that no cell lands out of a tap's reach.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width $row_min_width

# PINS
# Pins go on tracks of the pin layer, a pin pitch apart, and skip the tracks that the supply straps of that
# layer will cover, since a pin under a strap can't be reached from inside.
set pin_layer_object [[$db getTech] findLayer $pin_layer]
set pin_tracks [lsort -integer [[$block findTrackGrid $pin_layer_object] getGridX]]
set track_step [expr {round($pin_pitch * $dbu / ([lindex $pin_tracks 1] - [lindex $pin_tracks 0]))}]
set strap_clearance 0.1
set blocked {}
foreach strap $straps {
    lassign $strap layer width spacing pitch offset
    if {$layer ne $pin_layer} {
        continue
    }
    for {set x [expr {$core_x0 + $offset}]} {$x < $core_x1} {set x [expr {$x + $pitch}]} {
        lappend blocked [expr {$x - $strap_clearance}] [expr {$x + 2 * $width + $spacing + $strap_clearance}]
    }
}

proc track_is_blocked {track} {
    set x [ord::dbu_to_microns $track]
    foreach {low high} $::blocked {
        if {$x >= $low && $x <= $high} {
            return 1
        }
    }
    return 0
}

proc place_pin_group {edge start direction names} {
    set ports [group_ports $names]
    if {$direction == 0} {
        set start [expr {$start - ([llength $ports] - 1) * $::pin_pitch / 2}]
        set direction 1
    }
    set y [dict get [list south [expr {$::pin_length / 2}] north [expr {$::die_height - $::pin_length / 2}]] $edge]
    set start_dbu [ord::microns_to_dbu $start]
    set index 0
    while {[lindex $::pin_tracks $index] < $start_dbu} {
        incr index
    }
    foreach port $ports {
        while {[track_is_blocked [lindex $::pin_tracks $index]]} {
            incr index $direction
        }
        set x [ord::dbu_to_microns [lindex $::pin_tracks $index]]
        place_pin -pin_name $port -layer $::pin_layer -location [list $x $y] \
            -pin_size [list 0.024 $::pin_length] -force_to_die_boundary
        incr index [expr {$direction * $::track_step}]
    }
}

foreach group $pin_groups {
    lassign $group edge start direction names
    place_pin_group $edge [expr $start] $direction $names
}

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    set pins [$bterm getBPins]
    if {[llength $pins] == 0 || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "ports in no pin group: $unplaced"
}

save_stage floorplan
write_def [file join $build_dir floorplan.def]
