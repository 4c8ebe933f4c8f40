# Steps of the south row channel's trial layouts, which a trial level names in south_channel_steps (before global
# placement) and south_channel_route_steps (before the routing stage's global route). Boxes are in um, x0 y0 x1 y1.
if {![info exists cross_master]} {
    set cross_master BUFx12f_ASAP7_75t_R
}
if {![info exists cross_layers]} {
    set cross_layers M6-M7
}
set neutral_ends 0
set unit_groups {dispatch dispatch dispatch_far dispatch merge merge merge_far merge ring_node ring_node}

proc box_to_region {region box} {
    lassign [lmap value $box {ord::microns_to_dbu $value}] x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
}

# STREAMS OVER THE LANES
# Each net of lane 2's output stream and of the dispatcher's stream into lane 3 gets one buffer at its west end in
# the dispatch region, and the wire from it to the far end is don't-touch, for the router's layers over the lanes.
proc cross_stream_buffers {} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::cross_master]
    set group [$block findGroup dispatch]
    set count 0
    foreach {lane pattern side} {u_lane2 out_* driver u_lane3 in_* load} {
        foreach iterm [[$block findInst $lane] getITerms] {
            set pin [[$iterm getMTerm] getName]
            set net [$iterm getNet]
            if {![string match $pattern $pin] || [string match *credit* $pin] || $net eq "NULL"} {
                continue
            }
            lassign [$iterm getAvgXY] found pin_x pin_y
            set name [string map {[ _ ] _} cross_${lane}_$pin]
            set buffer [odb::dbInst_create $block $master ${name}_buf]
            set wire [odb::dbNet_create $block ${name}_wire]
            if {$side eq "driver"} {
                foreach other [$net getITerms] {
                    if {$other ne $iterm && [$other getIoType] eq "INPUT"} {
                        $other disconnect
                        $other connect $wire
                    }
                }
                foreach bterm [$net getBTerms] {
                    $bterm disconnect
                    $bterm connect $wire
                }
                set x $pin_x
                set y [expr {47500 + ($count % 4) * 540}]
            } else {
                $iterm disconnect
                $iterm connect $wire
                set x [expr {54000 - ($count % 40) * 800}]
                set y [expr {47500 + ($count / 40) * 1080 + 540}]
            }
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $wire
            $buffer setLocation [expr {$x - [$master getWidth] / 2}] $y
            $buffer setPlacementStatus PLACED
            $group addInst $buffer
            $wire setDoNotTouch 1
            incr count
        }
    }
    puts "south channel: $count stream buffers"
}

# The ring bus alike: a buffer at each input port's end in the lane channel and at the ring node for each output.
proc cross_ring_buffers {} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::cross_master]
    set group [$block findGroup ring_node]
    set count 0
    foreach bterm [$block getBTerms] {
        set port [$bterm getName]
        if {![string match ring_in_* $port] && ![string match ring_out_* $port]} {
            continue
        }
        set net [$bterm getNet]
        set name [string map {[ _ ] _} cross_$port]
        set buffer [odb::dbInst_create $block $master ${name}_buf]
        set wire [odb::dbNet_create $block ${name}_wire]
        set pin [[lindex [$bterm getBPins] 0] getBBox]
        if {[string match ring_in_* $port]} {
            foreach iterm [$net getITerms] {
                $iterm disconnect
                $iterm connect $wire
            }
            $buffer setLocation [expr {[$pin xMin] - 300}] [expr {2000 + ($count % 30) * 540}]
        } else {
            $bterm disconnect
            $bterm connect $wire
            $buffer setLocation [expr {56000 + ($count % 10) * 1500}] [expr {48000 + ($count / 10) * 540}]
            $group addInst $buffer
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $wire
        $buffer setPlacementStatus PLACED
        $wire setDoNotTouch 1
        incr count
    }
    puts "south channel: $count ring buffers"
}

# The wires behind those buffers are held to the layers over the lanes by the router's own command, which the
# router's hook file defines as route_nets_on_layers.
proc cross_wire_layers {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[string match cross_*_wire [$net getName]]} {
            lappend nets [$net getName]
        }
    }
    if {[llength $nets] == 0} {
        return
    }
    source $::env(FLOW_ROUTER_HOOKS)
    route_nets_on_layers $nets $::cross_layers
    puts "south channel: [llength $nets] nets on $::cross_layers"
}

# REGIONS
# A region cannot give up one box, so a unit region is built again with its cells.
proc rebuild_region {name boxes} {
    set block [ord::get_db_block]
    set group [$block findGroup $name]
    set members [$group getInsts]
    set region [$group getRegion]
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    foreach box $boxes {
        box_to_region $region $box
    }
    set group [odb::dbGroup_create $region $name]
    foreach inst $members {
        $group addInst $inst
    }
}

# A region of its own for the cells that match, which start at its centre.
proc region_of_cells {name box patterns} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    box_to_region $region $box
    set group [odb::dbGroup_create $region $name]
    lassign [lmap value $box {ord::microns_to_dbu $value}] x0 y0 x1 y1
    set count 0
    foreach inst [$block getInsts] {
        set matched 0
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                set matched 1
            }
        }
        if {!$matched} {
            continue
        }
        if {[$inst getGroup] ne "NULL"} {
            [$inst getGroup] removeInst $inst
        }
        $group addInst $inst
        $inst setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
        $inst setPlacementStatus PLACED
        incr count
    }
    puts "south channel: region $name $box, $count cells"
}

# Far stages and end buffers at the regions' south ends, next to where the wires over the lanes arrive, and the
# ring input buffers at the top of the lane channel, where the ring pins arrive.
proc south_end_boxes {} {
    rebuild_region dispatch {{7 46.98 16 51.30} {7 51.30 55.24 118.8} {55.24 58.98 71.24 118.8}}
    rebuild_region merge {{260.728 50.22 324.992 118.8} {282 46.98 324.992 50.22}}
    region_of_cells lane2_ends {16 46.98 31 51.30} {cross_u_lane2_*}
    region_of_cells dispatch_far {31 46.98 55.24 51.30} {u_dispatch.g_lane*3*.g_far.* cross_u_lane3_*}
    region_of_cells merge_far {260.728 46.98 282 50.22} {u_merge.g_lane*2*.g_far.*}
    region_of_cells ring_ports {160.5 41.58 171.5 46.98} {cross_ring_in_*}
}

# UNIT GATES
# The unit regions take named cells alone, so the synthesized gates between a unit's registers (named by number)
# float, and many stand in the row channels beside the lanes' stream pins. A gate takes the key of the cells that
# it meets over nets of up to 24 pins when they all have one key, found in rounds from the registers outward, and
# none where it meets a port, a partition or two keys.
proc unit_of_cell {inst} {
    set group [$inst getGroup]
    if {$group eq "NULL"} {
        return other
    }
    if {[dict exists $::unit_groups [$group getName]]} {
        return [dict get $::unit_groups [$group getName]]
    }
    return other
}

proc lane_of_cell {inst} {
    if {[regexp {^u_(dispatch|merge)\.g_lane\\\[([0-9])\\\]} [$inst getName] -> unit lane]} {
        return $unit:$lane
    }
    return other
}

proc gate_keys {key_of} {
    set gates {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^_[0-9]+_$} [$inst getName]] && [$inst getGroup] eq "NULL"} {
            dict set gates $inst ""
        }
    }
    set blocked {}
    for {set round 0} {$round < 12} {incr round} {
        set changed 0
        dict for {inst key} $gates {
            if {$key ne "" || [dict exists $blocked $inst]} {
                continue
            }
            set keys {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                    continue
                }
                if {[llength [$net getBTerms]]} {
                    dict set keys other 1
                    break
                }
                if {[llength [$net getITerms]] > 24} {
                    continue
                }
                foreach other [$net getITerms] {
                    set cell [$other getInst]
                    if {$cell eq $inst || ($::neutral_ends && [string match cross_* [$cell getName]])} {
                        continue
                    }
                    if {[dict exists $gates $cell]} {
                        if {[dict exists $blocked $cell]} {
                            dict set keys other 1
                        } elseif {[dict get $gates $cell] ne ""} {
                            dict set keys [dict get $gates $cell] 1
                        }
                    } elseif {[[$cell getMaster] isBlock]} {
                        dict set keys other 1
                    } else {
                        dict set keys [$key_of $cell] 1
                    }
                }
            }
            if {[dict exists $keys other] || [dict size $keys] > 1} {
                dict set blocked $inst 1
                set changed 1
            } elseif {[dict size $keys] == 1} {
                dict set gates $inst [lindex [dict keys $keys] 0]
                set changed 1
            }
        }
        if {!$changed} {
            break
        }
    }
    return $gates
}

# The gates of each lane's part of the dispatcher and the merger (their FIFOs and multiplexers) join that unit.
proc lane_gates_in_units {} {
    set block [ord::get_db_block]
    set moved {}
    dict for {inst key} [gate_keys lane_of_cell] {
        if {$key ne ""} {
            [$block findGroup [lindex [split $key :] 0]] addInst $inst
            dict incr moved $key
        }
    }
    puts "south channel: lane gates into their units' regions: $moved"
}

# RING NODE
# The register file and the ring node's gates float in the south row channel, where the wires over the lanes share
# its M6. The ring node's region grows north into the dispatcher's east box and takes the register file and the
# gates of both.
proc ring_node_register_file {} {
    set block [ord::get_db_block]
    rebuild_region dispatch {{7 46.98 16 51.30} {7 51.30 55.24 118.8} {55.24 72.48 71.24 118.8}}
    rebuild_region ring_node {{55.24 46.98 71.24 72.48}}
    set group [$block findGroup ring_node]
    foreach inst [$block getInsts] {
        if {[string match u_core_regs.* [$inst getName]] && [$inst getGroup] eq "NULL"} {
            $group addInst $inst
        }
    }
    set moved 0
    dict for {inst unit} [gate_keys unit_of_cell] {
        if {$unit eq "ring_node"} {
            $group addInst $inst
            incr moved
        }
    }
    puts "south channel: register file and $moved gates in the ring node region"
}

# The buffer's south-west corner stays free of cells (the channel under it up to the fixed end caps at x = 70.9
# um, and the ring node region's south-east rows), so that the wires turning there keep the gcells' few tracks.
proc buffer_corner_clear {} {
    rebuild_region ring_node {{55.24 46.98 68 51.30} {55.24 51.30 71.24 72.48}}
    lassign [lmap value {66 41.58 70.9 46.98} {ord::microns_to_dbu $value}] x0 y0 x1 y1
    odb::dbBlockage_create [ord::get_db_block] $x0 $y0 $x1 $y1
}
