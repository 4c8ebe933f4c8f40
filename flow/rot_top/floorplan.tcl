source [file join [file dirname [file dirname [file normalize [info script]]]] common.tcl]

# NETLIST
read_netlist

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc master_size {name} {
    set master [$::db findMaster $name]
    list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

# OUTLINE
# Sizes are whole sites and rows, so the lane channel is the largest number of sites within the limit. The
# die is 2:1, and its rows stop at the last whole row pair, which sets the row channels.
lassign [master_size rot_lane] lane_width lane_height
lassign [master_size rot_buffer] buffer_width buffer_height
set site_width [ord::dbu_to_microns [[lindex [lmap lib [$db getLibs] {
    expr {[$lib findSite $site] ne "NULL" ? [$lib findSite $site] : [continue]}
}] 0] getWidth]]
set row_pair [expr {2 * $row_height}]
set lane_channel [expr {$site_width * floor($channel_limit / $site_width)}]
set die_width [expr {2 * $lane_width + $lane_channel}]
set die_height [expr {$die_width / $aspect_ratio}]
set core_height [expr {$row_pair * floor($die_height / $row_pair)}]
set row_channel [expr {($core_height - 2 * $lane_height - $buffer_height) / 2}]
if {$row_channel < $row_channel_min || $row_channel > $channel_limit} {
    error "row channels of $row_channel um, outside $row_channel_min to $channel_limit um"
}

initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $core_height]
source [file join $platform_dir openRoad make_tracks.tcl]

# PARTITIONS
# Lanes sit in the corners. The buffer is centred in the middle row, its origin on the M5 pitch so that its
# pins meet the top's tracks. A lane mirrored in x has its M5 pins on the top's tracks only where its origin
# lies half an M5 pitch off that pitch, which the east lanes' origin of 169.992 um does.
lassign $macro_halo halo_x halo_y
set m5_pitch 0.048

proc place_partition {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    odb::dbBox_create $inst [ord::microns_to_dbu $::halo_x] [ord::microns_to_dbu $::halo_y] \
        [ord::microns_to_dbu $::halo_x] [ord::microns_to_dbu $::halo_y]
}

set lanes {}
foreach placement $lane_placements {
    lassign $placement pattern orientation row side
    set insts [find_macros rot_lane $pattern]
    if {[llength $insts] != 1} {
        error "[llength $insts] lanes match $pattern"
    }
    set inst [lindex $insts 0]
    set x [dict get [list west 0 east [expr {$die_width - $lane_width}]] $side]
    set y [dict get [list south 0 north [expr {$core_height - $lane_height}]] $row]
    place_partition $inst $x $y $orientation
    lappend lanes $inst
}

set buffers [find_macros rot_buffer *]
if {[llength $buffers] != 1} {
    error "[llength $buffers] buffer partitions"
}
set buffer [lindex $buffers 0]
set buffer_x [expr {$m5_pitch * floor(($die_width - $buffer_width) / 2 / $m5_pitch)}]
set buffer_y [expr {$lane_height + $row_channel}]
place_partition $buffer $buffer_x $buffer_y R0

# TAPS
# Rows in the lane channels are shorter than a tap needs and are removed, so those channels hold wires only.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width $row_min_width

# UNIT REGIONS
# A region is closed to every cell outside its unit, so the regions keep to the middle row and leave the row
# channels, and a strip along the die's west and east edges, to the port buffers, repeaters and the units
# without a region.
set middle_y0 $buffer_y
set middle_y1 [expr {$buffer_y + $buffer_height}]
set west_x1 [expr {$buffer_x - $halo_x}]
set east_x0 [expr {$buffer_x + $buffer_width + $halo_x}]
lassign $ring_node_size ring_width ring_height
set ring_x0 [expr {$west_x1 - $ring_width}]
set ring_y1 [expr {$middle_y0 + $ring_height}]
set region_boxes [dict create \
    west [list [list $region_edge_margin $middle_y0 $ring_x0 $middle_y1] [list $ring_x0 $ring_y1 $west_x1 $middle_y1]] \
    east [list [list $east_x0 $middle_y0 [expr {$die_width - $region_edge_margin}] $middle_y1]] \
    ring [list [list $ring_x0 $middle_y0 $west_x1 $ring_y1]]]

foreach unit $unit_regions {
    lassign $unit name pattern exclusions side
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    foreach box [dict get $region_boxes $side] {
        lassign [lmap value $box {ord::microns_to_dbu $value}] x0 y0 x1 y1
        odb::dbBox_create $region $x0 $y0 $x1 $y1
    }
    set group [odb::dbGroup_create $region $name]
    set members 0
    foreach inst [$block getInsts] {
        set inst_name [$inst getName]
        set member 0
        foreach unit_pattern $pattern {
            if {[string match $unit_pattern $inst_name]} {
                set member 1
            }
        }
        foreach exclusion $exclusions {
            if {[string match $exclusion $inst_name]} {
                set member 0
            }
        }
        if {!$member} {
            continue
        }
        $group addInst $inst
        incr members
    }
    if {$members == 0} {
        error "no instance matches $pattern"
    }
    puts "region $name: $members cells"
}

# PINS
# Pins go on tracks of their layer, a pin pitch apart, centred on their point, and skip the tracks that the
# top's straps of that layer will cover.
set strap_clearance 0.1

proc edge_tracks {layer_name edge} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [$::block findTrackGrid $layer]
    if {$edge in {west east}} {
        return [lsort -integer [$grid getGridY]]
    }
    lsort -integer [$grid getGridX]
}

# The grid generator's offset is the first strap's centre, and the second strap of a pair stands its width and
# the spacing further on.
proc strap_blocked {layer_name position} {
    foreach strap $::straps {
        lassign $strap layer width spacing pitch offset
        if {$layer ne $layer_name} {
            continue
        }
        foreach centre [list $offset [expr {$offset + $width + $spacing}]] {
            set phase [expr {fmod($position - $centre, $pitch)}]
            set distance [expr {min(abs($phase), $pitch - abs($phase))}]
            if {$distance <= $width / 2 + $::strap_clearance} {
                return 1
            }
        }
    }
    return 0
}

proc pin_ports {names} {
    set ports {}
    foreach name $names {
        if {[$::block findBTerm $name] ne "NULL"} {
            lappend ports $name
        } else {
            lappend ports {*}[group_ports [list $name]]
        }
    }
    return $ports
}

proc place_top_pin_group {edge layer centre pitch names} {
    set ports [pin_ports $names]
    set tracks [edge_tracks $layer $edge]
    set track_pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
    set step [expr {round($pitch * $::dbu / $track_pitch)}]
    set layer_width [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer] getWidth]]

    # Free tracks at the pitch, from the centre outward, are taken in order.
    set start [ord::microns_to_dbu [expr {$centre - ([llength $ports] - 1) * $pitch / 2}]]
    set index [lsearch -sorted -integer -bisect $tracks $start]
    set positions {}
    while {[llength $positions] < [llength $ports]} {
        if {$index >= [llength $tracks]} {
            error "no room for the $edge pins on $layer at $centre"
        }
        set position [ord::dbu_to_microns [lindex $tracks $index]]
        if {[strap_blocked $layer $position]} {
            incr index
            continue
        }
        lappend positions $position
        incr index $step
    }

    foreach port $ports position $positions {
        set location [dict get [list \
            west [list [expr {$::pin_length / 2}] $position] \
            east [list [expr {$::die_width - $::pin_length / 2}] $position] \
            south [list $position [expr {$::pin_length / 2}]] \
            north [list $position [expr {$::die_height - $::pin_length / 2}]]] $edge]
        set size [expr {$edge in {west east} ? [list $::pin_length $layer_width] : [list $layer_width $::pin_length]}]
        place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
    }
}

foreach group $pin_groups {
    lassign $group edge layer centre pitch names
    place_top_pin_group $edge $layer [expr $centre] $pitch $names
}

set unplaced {}
foreach bterm [$block getBTerms] {
    set pins [$bterm getBPins]
    if {[llength $pins] == 0 || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "ports in no pin group: $unplaced"
}

# LANE PORTS
# Each lane's buffer port against the buffer's pins of that lane: the side that the lane's pins face, the
# spread of the x offsets between pins of one name, and the pins' reach along the lane's edge.
proc master_pins {master_name names} {
    set master [$::db findMaster $master_name]
    set pins {}
    foreach name $names {
        set matched [lmap mterm [$master getMTerms] {
            expr {[regsub {\[[0-9]+\]$} [$mterm getName] {}] eq $name ? [$mterm getName] : [continue]}
        }]
        lappend pins {*}[lsort -dictionary $matched]
    }
    return $pins
}

proc pin_centre {inst pin} {
    set box [[$inst findITerm $pin] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

set m5_tracks [edge_tracks M5 south]
set misplaced {}
set outline [open [file join $report_dir outline.rpt] w]
foreach {name value} [list die_width_um $die_width die_height_um $die_height core_height_um $core_height \
        lane_channel_um $lane_channel row_channel_um $row_channel buffer_x_um $buffer_x buffer_y_um $buffer_y] {
    puts $outline [format "%-22s %.3f" $name $value]
}
foreach inst $lanes lane {0 1 2 3} {
    set box [$inst getBBox]
    set edge_y [ord::dbu_to_microns [expr {$lane < 2 ? [$box yMin] : [$box yMax]}]]
    set offsets {}
    set xs {}
    set facing 1
    set off_track 0
    foreach pin [master_pins rot_lane $lane_port_order] {
        lassign [pin_centre $inst $pin] lane_x lane_y
        lassign [pin_centre $buffer l${lane}_$pin] buffer_x_pin buffer_y_pin
        lappend offsets [expr {$lane_x - $buffer_x_pin}]
        lappend xs $lane_x
        if {abs($lane_y - $edge_y) > $pin_length} {
            set facing 0
        }
        if {[lsearch -sorted -integer $m5_tracks [ord::microns_to_dbu $lane_x]] < 0} {
            incr off_track
        }
    }
    set low [tcl::mathfunc::min {*}$xs]
    set high [tcl::mathfunc::max {*}$xs]
    set inner [expr {$lane % 2 ? $low : $high}]
    set line [format "lane%d %-8s %-4s faces buffer %s, port x %.3f to %.3f, inner end %.3f um from the lane channel, x offset to the buffer %.3f to %.3f um, %d pins off track" \
        $lane [$inst getName] [$inst getOrient] [expr {$facing ? "yes" : "no"}] $low $high \
        [expr {abs($inner - $die_width / 2) - $lane_channel / 2}] \
        [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $off_track]
    puts $outline $line
    puts "outline $line"
    if {!$facing || $off_track} {
        lappend misplaced [$inst getName]
    }
}
close $outline
if {[llength $misplaced]} {
    error "buffer ports that face away from the buffer or lie off the M5 tracks: $misplaced"
}

save_stage floorplan
write_def [file join $build_dir floorplan.def]
