source [file join [file dirname [file dirname [file normalize [info script]]]] common.tcl]
source [file join $flow_dir rot_top backend.tcl]
open_corners start
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set partitions [concat [find_macros rot_lane *] [find_macros rot_buffer *]]
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
source $::env(ECO_PATCH)

# The new flops join the top's own chains of their clock.
set eco_scan_chains [lmap {chain clock} $scan_chains {expr {$clock eq "core_clk" ? $chain : [continue]}}]

# RELEASED CELLS
# Every cell of the start keeps its place and its master: only the patch's cells move, and only repair buffers
# that the patch adds are sized.
array set is_released {}
set protected_insts {}
set protected_nets {}
foreach inst [$block getInsts] {
    set is_released([$inst getName]) 1
    if {![$inst isDoNotTouch]} {
        lappend protected_insts [$inst getName]
    }
}
array set is_released_net {}
foreach net [$block getNets] {
    set is_released_net([$net getName]) 1
    if {![$net isDoNotTouch] && ![$net isSpecial]} {
        lappend protected_nets [$net getName]
    }
}

remove_fillers
global_route -start_incremental

# NAMES
# The database keeps the brackets of a flattened name escaped, as the netlist reader stored the released names,
# so that DEF, netlist and parasitics name the new cells alike. A port's bit keeps its plain index.
proc db_name {name} {
    string map {[ \\[ ] \\]} $name
}

# NETS OF THE PATCH
proc patch_net {name} {
    set net [$::block findNet [db_name $name]]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block [db_name $name]]
    }
    return $net
}

proc released_inst {name} {
    set inst [$::block findInst [db_name $name]]
    if {$inst eq "NULL"} {
        set inst [$::block findInst $name]
    }
    if {$inst eq "NULL"} {
        error "the released top has no instance $name"
    }
    return $inst
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "[$inst getName]/$pin drives no net"
    }
    return [$iterm getNet]
}

proc load_count {net} {
    llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

# A net of the start as the patch names it: a port, a register's or macro's output, or a gate's output by its
# synthesis name. Nets that fan out widely or carry a clock or the scan enable are joined later, at their copy
# nearest the new cell.
set tree_loads 24
proc start_net {kind arguments} {
    switch $kind {
        port {
            set net [port_net [lindex $arguments 0]]
        }
        register - macro {
            set net [output_net [released_inst [lindex $arguments 0]] [lindex $arguments 1]]
        }
        old {
            set net [$::block findNet [db_name [lindex $arguments 0]]]
            if {$net eq "NULL"} {
                set net [$::block findNet [lindex $arguments 0]]
            }
            if {$net eq "NULL"} {
                error "the released top has no net [lindex $arguments 0]"
            }
        }
        default {
            error "unknown net kind $kind"
        }
    }
    return $net
}

proc deferred {net} {
    expr {[$net getSigType] eq "CLOCK" || [$net getName] in {scan_en core_clk ring_clk} ||
        [load_count $net] > $::tree_loads || [llength [buffered_copies $net]] > 1}
}

# The net and every net that a chain of buffers drives from it.
proc buffered_copies {net} {
    set copies [list $net]
    for {set index 0} {$index < [llength $copies]} {incr index} {
        foreach iterm [[lindex $copies $index] getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                set out [[$inst findITerm Y] getNet]
                if {$out ne "NULL" && $out ni $copies} {
                    lappend copies $out
                }
            }
        }
    }
    return $copies
}

# CELLS OF THE PATCH
# New flops enter as their scan twins.
set new_insts {}
set new_flops {}
foreach cell $eco_cells {
    lassign $cell name master_name
    regexp {^(.*)(_ASAP7_75t_.*)$} $master_name -> base suffix
    if {[dict exists $scan_twins $base]} {
        set master_name [dict get $scan_twins $base]$suffix
    }
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "no master $master_name"
    }
    set inst [odb::dbInst_create $block $master [db_name $name]]
    lappend new_insts $inst
    if {[dict exists $scan_twins $base]} {
        lappend new_flops $inst
    }
}

set late {}
foreach connection $eco_connections {
    lassign $connection name pin kind
    set inst [$block findInst [db_name $name]]
    set iterm [$inst findITerm $pin]
    if {$kind eq "net"} {
        $iterm connect [patch_net [lindex $connection 3]]
    } elseif {$kind eq "const"} {
        error "the patch ties $name/$pin to a constant, which needs a tie cell"
    } else {
        set net [start_net $kind [lrange $connection 3 end]]
        if {[deferred $net]} {
            lappend late [list $iterm $net]
        } else {
            $iterm connect $net
        }
    }
}

# CHANGED REGISTERS
# Each changed register's input moves to the patch's cone. The released cone's gates that then drive nothing
# are removed, back to the registers, ports and macros that feed them.
set rewired {}
set swept_nets {}
foreach rewire $eco_rewires {
    lassign $rewire name pin kind
    set iterm [[released_inst $name] findITerm $pin]
    set old_net [$iterm getNet]
    $iterm disconnect
    if {$kind eq "net"} {
        set net [patch_net [lindex $rewire 3]]
        $iterm connect $net
    } else {
        set net [start_net $kind [lrange $rewire 3 end]]
        lappend late [list $iterm $net]
    }
    lappend rewired [$old_net getName]
}

set kept {}
foreach pair $late {
    dict set kept [[lindex $pair 1] getName] 1
}
set removed {}
set queue $rewired
while {[llength $queue]} {
    set net [$block findNet [lindex $queue 0]]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $kept [$net getName]] || [$net isSpecial] || [llength [$net getBTerms]] ||
            [load_count $net] > 0} {
        continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || [$driver isBlock] || [regexp {^(S?DFF|ICG|DHL|DLL)} [[$driver getMaster] getName]]} {
        continue
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [[$iterm getNet] getName]
        }
    }
    lappend removed [$driver getName]
    odb::dbInst_destroy $driver
    lappend swept_nets [$net getName]
    odb::dbNet_destroy $net
    lappend queue {*}$inputs
}
puts "eco: [llength $new_insts] cells added, [llength $removed] released gates removed"

# PLACEMENT
# Each new cell goes where the pins that it connects to pull it, its neighbours in the patch included, and
# joins the unit region of the released cells that it connects to, since the free rows are in the middle row's
# regions. The row channels are full, so a cell of no region is pulled out of them into the nearest region.
proc pin_point {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    list $x $y
}

# A released net pulls a new cell by all its pins, through its buffers, unless it fans out too widely.
proc anchor_net {inst net} {
    if {[$net getSigType] eq "CLOCK" || [$net getName] in {scan_en core_clk ring_clk}} {
        return
    }
    set copies [buffered_copies $net]
    set pins {}
    foreach copy $copies {
        foreach iterm [$copy getITerms] {
            set other [$iterm getInst]
            if {$other ne $inst && $other ni $::new_insts && ![regexp {^(BUF|HB)} [[$other getMaster] getName]]} {
                lappend pins $iterm
            }
        }
    }
    if {[llength $pins] > $::tree_loads} {
        return
    }
    foreach iterm $pins {
        dict lappend ::anchors $inst [pin_point $iterm]
        set group [[$iterm getInst] getGroup]
        if {$group ne "NULL"} {
            dict lappend ::votes $inst [$group getName]
        }
    }
    foreach copy $copies {
        foreach bterm [$copy getBTerms] {
            lassign [$bterm getFirstPinLocation] found x y
            if {$found} {
                dict lappend ::anchors $inst [list $x $y]
            }
        }
    }
}

set anchors {}
set neighbours {}
set votes {}
foreach inst $new_insts {
    dict set anchors $inst {}
    dict set neighbours $inst {}
    dict set votes $inst {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
            continue
        }
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst ne $inst && $other_inst in $new_insts} {
                dict lappend neighbours $inst $other_inst
            }
        }
        anchor_net $inst $net
    }
}
foreach pair $late {
    lassign $pair iterm net
    anchor_net [$iterm getInst] $net
}

lassign [list [[$block getCoreArea] xMin] [[$block getCoreArea] yMin] [[$block getCoreArea] xMax] \
    [[$block getCoreArea] yMax]] core_x0 core_y0 core_x1 core_y1
set position {}
foreach inst $new_insts {
    dict set position $inst [list [expr {($core_x0 + $core_x1) / 2}] [expr {($core_y0 + $core_y1) / 2}]]
}
for {set round 0} {$round < 40} {incr round} {
    foreach inst $new_insts {
        set points [dict get $anchors $inst]
        foreach other [dict get $neighbours $inst] {
            lappend points [dict get $position $other]
        }
        if {[llength $points]} {
            set sx 0.0
            set sy 0.0
            foreach point $points {
                set sx [expr {$sx + [lindex $point 0]}]
                set sy [expr {$sy + [lindex $point 1]}]
            }
            dict set position $inst [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
        }
    }
}

# Region of each new cell: the one most of its released neighbours belong to, else its new neighbours' choice.
# The flops that take the output stream's transfer sit at the merger, by the output ports, and the rest of the
# status logic at the dispatcher, which has the input side and the free rows nearest the register block.
set region_guides {{u_engine_status.out_* merge}}
set region_of {}
foreach inst $new_insts {
    foreach guide $region_guides {
        if {[string match [lindex $guide 0] [$inst getName]]} {
            dict set region_of $inst [lindex $guide 1]
        }
    }
}
set guided [dict keys $region_of]
for {set round 0} {$round < 10} {incr round} {
    foreach inst $new_insts {
        if {$inst in $guided} {
            continue
        }
        set counts {}
        foreach name [dict get $votes $inst] {
            dict incr counts $name 3
        }
        foreach other [dict get $neighbours $inst] {
            if {[dict exists $region_of $other]} {
                dict incr counts [dict get $region_of $other]
            }
        }
        set best ""
        set most 0
        dict for {name count} $counts {
            if {$count > $most} {
                set best $name
                set most $count
            }
        }
        if {$best ne ""} {
            dict set region_of $inst $best
        }
    }
}

proc nearest_in_boxes {boxes x y} {
    set best {}
    set best_distance -1
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set px [expr {min(max($x, $x0), $x1)}]
        set py [expr {min(max($y, $y0), $y1)}]
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
            set best [list $px $py]
            set best_distance $distance
        }
    }
    return $best
}

proc region_boxes {name} {
    set boxes {}
    foreach box [[[$::block findGroup $name] getRegion] getBoundaries] {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $boxes
}

set placed_in {}
foreach inst $new_insts {
    lassign [dict get $position $inst] x y
    if {[dict exists $region_of $inst]} {
        set name [dict get $region_of $inst]
        [$block findGroup $name] addInst $inst
        lassign [nearest_in_boxes [region_boxes $name] $x $y] x y
    }
    dict set position $inst [list $x $y]
    dict incr placed_in [expr {[dict exists $region_of $inst] ? [dict get $region_of $inst] : "none"}]
    set master [$inst getMaster]
    $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
}

proc place_patch {} {
    detailed_placement
    check_placement -verbose
}

# The released cells stay locked through placement and repair, whose own legalization would move them too.
set released_alive [lmap inst [$block getInsts] {
    expr {[info exists is_released([$inst getName])] && [$inst getPlacementStatus] eq "PLACED" ? $inst : [continue]}
}]
foreach inst $released_alive {
    $inst setPlacementStatus LOCKED
}
place_patch

set moved 0.0
foreach inst $new_insts {
    lassign [dict get $position $inst] tx ty
    lassign [$inst getLocation] x y
    set moved [expr {max($moved, (abs($x - $tx) + abs($y - $ty)) / double($dbu))}]
}
puts [format "eco: placed, the farthest new cell %.1f um from its target" $moved]
puts "eco: new cells by region: $placed_in"

# TREES
# A pin on a clock, the scan enable or a net with many loads joins the copy of that net whose driver is nearest.
proc driver_point {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [pin_point $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if {$found} {
            return [list $x $y]
        }
    }
    error "net [$net getName] has no driver"
}

proc nearest_copy {net iterm} {
    lassign [pin_point $iterm] x y
    set clock [expr {[$net getSigType] eq "CLOCK" || [$net getName] in {core_clk ring_clk}}]
    set best ""
    set best_distance -1
    set copies [buffered_copies $net]
    foreach copy $copies {
        if {[llength $copies] > 1 && [llength [$copy getBTerms]]} {
            continue
        }
        set sinks 0
        foreach load [$copy getITerms] {
            if {[$load isInputSignal] && [[$load getInst] isBlock]} {
                set sinks -1
                break
            }
            if {[$load isInputSignal] && [[$load getMTerm] getName] eq "CLK"} {
                incr sinks
            }
        }
        if {$sinks < 0 || ($clock && $sinks == 0)} {
            continue
        }
        lassign [driver_point $copy] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
            set best $copy
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no copy of [$net getName] for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return $best
}

# A net that the start holds as it is, such as a scan enable branch, takes the new pin all the same.
proc join_net {iterm net} {
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $held
}

set joined {}
foreach pair $late {
    lassign $pair iterm net
    set copy [nearest_copy $net $iterm]
    join_net $iterm $copy
    lappend joined $copy
}

# SCAN
# New flops join the top's chain whose flop is nearest, between that flop and the next, in an order that walks
# from one to the other. Their scan enable is the nearest branch of the scan enable tree.
set scan_en_net [port_net scan_en]
foreach inst $new_flops {
    set se [$inst findITerm SE]
    set copy [nearest_copy $scan_en_net $se]
    join_net $se $copy
    lappend joined $copy
}

# A chain's link may pass through buffers, the port's input buffer and hold buffers.
proc chain_flops {chain} {
    set flops {}
    set net [port_net scan_in\[$chain\]]
    while {1} {
        set next ""
        foreach copy [buffered_copies $net] {
            foreach iterm [$copy getITerms] {
                if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
                    set next [$iterm getInst]
                }
            }
        }
        if {$next eq ""} {
            break
        }
        lappend flops $next
        set net [[$next findITerm QN] getNet]
    }
    return $flops
}

proc distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}

set stitched {}
set remaining $new_flops
while {[llength $remaining]} {
    set seed [lindex $remaining 0]
    set best_flop ""
    set best_chain ""
    foreach chain $eco_scan_chains {
        foreach flop [chain_flops $chain] {
            if {$best_flop eq "" || [distance $flop $seed] < [distance $best_flop $seed]} {
                set best_flop $flop
                set best_chain $chain
            }
        }
    }

    # The flops of the patch nearer to this chain link than to any other go in together.
    set group {}
    foreach inst $remaining {
        if {[distance $inst $best_flop] <= [distance $inst $seed] + [distance $seed $best_flop]} {
            lappend group $inst
        }
    }
    set ordered {}
    set current $best_flop
    while {[llength $group]} {
        set nearest [lindex $group 0]
        foreach inst $group {
            if {[distance $inst $current] < [distance $nearest $current]} {
                set nearest $inst
            }
        }
        lappend ordered $nearest
        set group [lsearch -all -inline -not -exact $group $nearest]
        set current $nearest
    }
    set remaining [lmap inst $remaining {expr {$inst in $ordered ? [continue] : $inst}}]

    if {$best_flop eq ""} {
        error "no flop on chains $eco_scan_chains"
    }
    set next_si ""
    foreach copy [buffered_copies [[$best_flop findITerm QN] getNet]] {
        foreach iterm [$copy getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
                set next_si $iterm
                set out_net $copy
            }
        }
    }
    if {$next_si eq ""} {
        error "chain $best_chain ends at [$best_flop getName]"
    }
    set net $out_net
    foreach inst $ordered {
        join_net [$inst findITerm SI] $net
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block [$inst getName]_QN]
            [$inst findITerm QN] connect $net
        }
    }
    set held [$out_net isDoNotTouch]
    $out_net setDoNotTouch 0
    $next_si disconnect
    $out_net setDoNotTouch $held
    join_net $next_si $net
    lappend joined $out_net
    lappend stitched [list $best_chain [$best_flop getName] [llength $ordered]]
    puts "eco: chain $best_chain takes [llength $ordered] flops after [$best_flop getName]"
}

# TAPS
# The new pins on a released net hang on a buffer of their own beside that net's driver, so that the released
# net gains one short branch and no slew, and repair, which may not touch a released net, works on the new net
# behind the buffer. Clock nets and the scan enable tree take the new pins directly.
set taps {}
foreach inst [$block getInsts] {
    if {[info exists is_released([$inst getName])]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || ![info exists is_released_net([$net getName])] ||
                [$net getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {CLK SE}} {
            continue
        }
        dict lappend taps [$net getName] $iterm
    }
}
set tap_index 0
dict for {name iterms} $taps {
    set net [$block findNet $name]
    lassign [driver_point $net] x y
    set buffer [odb::dbInst_create $block [$db findMaster $hold_buffer_master] eco_tap_$tap_index]
    set out [odb::dbNet_create $block eco_tap_${tap_index}_out]
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $out
    }
    [$buffer findITerm A] connect $net
    $net setDoNotTouch $held
    [$buffer findITerm Y] connect $out
    set master [$buffer getMaster]
    $buffer setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
    $buffer setPlacementStatus PLACED
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[$iterm getInst] getGroup] ne "NULL"} {
            [[$iterm getInst] getGroup] addInst $buffer
        }
    }
    lappend joined $net
    incr tap_index
}
puts "eco: $tap_index taps on released nets"
place_patch

# REPAIR
# Only the patch's cells and nets may change: every released cell and net is held as it is.
set held_insts {}
foreach name $protected_insts {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        $inst setDoNotTouch 1
        lappend held_insts $inst
    }
}
set held_nets {}
foreach name $protected_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
set new_insts [lmap inst [$block getInsts] {expr {[info exists is_released([$inst getName])] ? [continue] : $inst}}]

# The repair's buffers take the patch's prefix, so that the sign-off's list of new cells is one pattern. The
# patch's own registers keep their names.
set from_patch {}
foreach cell $eco_cells {
    dict set from_patch [db_name [lindex $cell 0]] 1
}
set repair_index 0
foreach inst $new_insts {
    if {![dict exists $from_patch [$inst getName]] && ![string match eco_* [$inst getName]]} {
        $inst rename eco_repair_$repair_index
        incr repair_index
    }
}

# Repair buffers inside a unit region join it, so that legalization keeps them there.
foreach inst $new_insts {
    if {[$inst getGroup] ne "NULL"} {
        continue
    }
    lassign [$inst getLocation] x y
    foreach group [$block getGroups] {
        if {[$group getRegion] eq "NULL"} {
            continue
        }
        foreach box [region_boxes [$group getName]] {
            lassign $box x0 y0 x1 y1
            if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                $group addInst $inst
                break
            }
        }
        if {[$inst getGroup] ne "NULL"} {
            break
        }
    }
}
place_patch

# ROUTING
# The nets of the patch, and each released net that gained or lost a pin, are routed again.
set reroute {}
foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
            lappend reroute [$iterm getNet]
        }
    }
}
foreach name $rewired {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        lappend reroute $net
    }
}
lappend reroute {*}$joined
set reroute [lsort -unique $reroute]
foreach net $reroute {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
foreach net $held_nets {
    $net setDoNotTouch 0
}
foreach inst $held_insts {
    $inst setDoNotTouch 0
}
foreach inst $released_alive {
    $inst setPlacementStatus PLACED
}
global_route -end_incremental
route_signal_layers eco_drc.rpt

# FILL
filler_placement $fill_cells
check_placement -verbose
global_connect

# RECORD
set record [open [file join $report_dir eco.rpt] w]
puts $record "cells_added [llength $new_insts]"
puts $record "cells_removed [llength $removed]"
puts $record "nets_rerouted [llength $reroute]"
puts $record "flops_added [llength $new_flops]"
foreach link $stitched {
    puts $record "chain $link"
}
foreach name $removed {
    puts $record "removed $name"
}
foreach inst $new_insts {
    puts $record "added [$inst getName] [[$inst getMaster] getName]"
}
close $record

save_final_layout
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef [file join $build_dir final.spef]
read_corner_spef [file join $build_dir final.spef]
report_clock_arrivals final
report_corners final
with_output_to_variable limits {report_check_types -max_slew -max_capacitance -max_fanout -violators}
set file [open [file join $report_dir limits_final.rpt] w]
puts $file $limits
close $file
report_design_area
