# The floorplan check sources this file for a level with spare islands. Run alone, as for the top, it reads the
# DEF itself and ends with its own verdict.
set standalone [expr {[info procs judge] eq ""}]
if {$standalone} {
    source [file join [file dirname [file normalize [info script]]] read_layout.tcl]
    set dbu [$block getDbUnitsPerMicron]
    set failures {}
    proc judge {name passed detail} {
        puts [format "check %-12s %s  %s" $name [expr {$passed ? "PASS" : "FAIL"}] $detail]
        if {!$passed} {
            lappend ::failures $name
        }
    }
}

# PLAN
# The mix of the specification, an island's distance from its grid point, and the reach of a logic cell.
set planned_mix {NAND2x1 2 NOR2x1 2 AOI22x1 1 OAI22x1 1 XOR2x1 1 INVx2 2 BUFx4f 1 BUFx2 1 SDFHx1 2 TIEHIx1 1
    TIELOx1 1}
set planned_gate ICGx1
set planned_gate_every 4
set planned_offset_um 4.0
set planned_reach_um 30.0
if {![info exists spare_reach_bands]} {
    set spare_reach_bands {}
}
if {![info exists spare_region_clocks]} {
    set spare_region_clocks {}
}

proc microns {value} {
    expr {double($value) / $::dbu}
}

proc centre {inst} {
    set box [$inst getBBox]
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc cell_kind {inst} {
    regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] {}
}

# The clock port that a clock pin reaches back through buffers, inverters and clock gates.
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver NULL
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq "NULL"} {
            return "undriven"
        }
        set inst [$driver getInst]
        set kind [cell_kind $inst]
        if {[regexp {^(BUF|INV|CKINV|HB)} $kind]} {
            set net [[lindex [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}] 0] getNet]
        } elseif {[string match ICG* $kind]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            return "logic [$inst getName]"
        }
    }
    return "undriven"
}

# ISLANDS
set islands {}
set strays {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_} [$inst getName] -> number]} {
        set number [scan $number %d]
        if {$number < [llength $spare_islands]} {
            dict lappend islands $number $inst
        } else {
            lappend strays [$inst getName]
        }
    }
}

set faults {}
set cells 0
set area 0.0
for {set number 0} {$number < [llength $spare_islands]} {incr number} {
    if {![dict exists $islands $number]} {
        lappend faults "island $number is missing"
        continue
    }
    set expected $planned_mix
    if {$number % $planned_gate_every == 0} {
        dict set expected $planned_gate 1
    }
    set found {}
    foreach inst [dict get $islands $number] {
        dict incr found [cell_kind $inst]
        set area [expr {$area + [master_area [[$inst getMaster] getName]]}]
        incr cells
    }
    if {[lsort -stride 2 $found] ne [lsort -stride 2 $expected]} {
        lappend faults "island $number holds [lsort -stride 2 $found]"
    }
}
if {[llength $strays]} {
    lappend faults "[llength $strays] spares of no planned island, such as [lrange $strays 0 2]"
}
judge spare_mix [expr {[llength $faults] == 0}] [format "%d islands planned, %d found, %d cells, %.1f um2 %s" \
    [llength $spare_islands] [dict size $islands] $cells $area [join [lrange $faults 0 5] {, }]]

# PLACES
# Every spare is FIXED, and an island lies at its grid point, within its region's group where the point is in an
# exclusive region.
set faults {}
set centres {}
dict for {number members} $islands {
    lassign [lindex $spare_islands $number] planned_x planned_y
    set xs {}
    set ys {}
    foreach inst $members {
        lassign [centre $inst] x y
        lappend xs $x
        lappend ys $y
        # DEF's FIXED reads back as FIRM.
        if {[$inst getPlacementStatus] ne "FIRM"} {
            lappend faults "[$inst getName] is [$inst getPlacementStatus]"
        }
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    dict set centres $number [list $x $y]
    set offset [expr {abs($x - $planned_x) + abs($y - $planned_y)}]
    if {$offset > $planned_offset_um} {
        lappend faults [format "island %d at (%.1f, %.1f), %.1f um from its point" $number $x $y $offset]
    }
    set spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$spread > 2 * $planned_offset_um} {
        lappend faults [format "island %d spreads over %.1f um" $number $spread]
    }

    set planned_group NULL
    foreach group [$block getGroups] {
        set region [$group getRegion]
        if {$region eq "NULL"} {
            continue
        }
        foreach box [$region getBoundaries] {
            set point_x [expr {round($planned_x * $dbu)}]
            set point_y [expr {round($planned_y * $dbu)}]
            if {$point_x >= [$box xMin] && $point_x < [$box xMax] && $point_y >= [$box yMin] && $point_y < [$box yMax]} {
                set planned_group $group
            }
        }
    }
    foreach inst $members {
        if {[$inst getGroup] ne $planned_group} {
            set name [expr {$planned_group eq "NULL" ? "no group" : [$planned_group getName]}]
            lappend faults "[$inst getName] is not in $name"
        }
    }
    dict set groups $number $planned_group
}
judge spare_place [expr {[llength $faults] == 0 && [dict size $islands] > 0}] \
    "[dict size $islands] islands within $planned_offset_um um of their points, fixed [join [lrange $faults 0 5] {, }]"

# TIES AND CLOCKS
# Every spare input is on a tie net of its own island, except a spare flop's clock, which comes from the clock of
# its region. Outputs are open and tie nets stay within their island.
set faults {}
set flops 0
dict for {number members} $islands {
    set group [dict get $groups $number]
    set clock $spare_clock
    if {$group ne "NULL" && [dict exists $spare_region_clocks [$group getName]]} {
        set clock [dict get $spare_region_clocks [$group getName]]
    }
    foreach inst $members {
        set kind [cell_kind $inst]
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            set net [$iterm getNet]
            if {[$iterm isOutputSignal]} {
                if {[string match TIE* $kind]} {
                    foreach load [$net getITerms] {
                        if {[$load getInst] ni $members} {
                            lappend faults "[$net getName] reaches [[$load getInst] getName]"
                        }
                    }
                } elseif {$net ne "NULL"} {
                    lappend faults "[$inst getName]/$pin drives [$net getName]"
                }
                continue
            }
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[string match SDF* $kind] && $pin eq "CLK"} {
                incr flops
                set root [clock_root $iterm]
                if {$root ne $clock} {
                    lappend faults "[$inst getName] is clocked from $root, planned $clock"
                }
                continue
            }
            set tie NULL
            if {$net ne "NULL"} {
                foreach other [$net getITerms] {
                    if {[$other isOutputSignal] && [string match TIE* [cell_kind [$other getInst]]]} {
                        set tie [$other getInst]
                    }
                }
            }
            if {$tie eq "NULL" || $tie ni $members} {
                lappend faults "[$inst getName]/$pin is not tied within island $number"
            }
        }
    }
}
judge spare_ties [expr {[llength $faults] == 0 && $flops > 0}] \
    "$flops spare flops on their region's clock, inputs tied in their island [join [lrange $faults 0 5] {, }]"

# REACH
# Every logic cell lies within the reach of an island, measured from its centre to the island's centre. A band
# of the level may have a longer reach of its own.
set faults {}
set worst 0.0
set worst_name "-"
set band_worst {}
set beyond 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master isBlock] || [string match spare_* $name] || [regexp {^(FILL|TAP|DECAP)} [$master getName]]} {
        continue
    }
    lassign [centre $inst] x y
    set reach $planned_reach_um
    set band_index -1
    foreach band $spare_reach_bands {
        lassign $band x_low y_low x_high y_high band_reach
        if {$x >= $x_low && $x <= $x_high && $y >= $y_low && $y <= $y_high} {
            set reach $band_reach
            set band_index [lsearch -exact $spare_reach_bands $band]
        }
    }
    set nearest Inf
    dict for {number point} $centres {
        lassign $point island_x island_y
        set distance [expr {abs($x - $island_x) + abs($y - $island_y)}]
        if {$distance < $nearest} {
            set nearest $distance
        }
    }
    if {$nearest > $reach} {
        incr beyond
        if {$beyond <= 3} {
            lappend faults [format "%s at (%.1f, %.1f) is %.1f um from an island" $name $x $y $nearest]
        }
    }
    if {$band_index >= 0} {
        if {![dict exists $band_worst $band_index] || $nearest > [dict get $band_worst $band_index]} {
            dict set band_worst $band_index $nearest
        }
    } elseif {$nearest > $worst} {
        set worst $nearest
        set worst_name $name
    }
}
set detail [format "worst %.1f um (%s), reach %s um" $worst $worst_name $planned_reach_um]
dict for {band_index distance} $band_worst {
    append detail [format ", band %s worst %.1f um" [lrange [lindex $spare_reach_bands $band_index] 0 3] $distance]
}
judge spare_reach [expr {$beyond == 0 && [dict size $centres] > 0}] \
    "$detail[expr {$beyond ? ", $beyond cells beyond it" : ""}] [join $faults {, }]"

# SPARE LIST
# For the hand-off: every spare with its island, place, clock and tie nets.
if {[info exists ::env(FLOW_SPARE_LIST)]} {
    set list [open $::env(FLOW_SPARE_LIST) w]
    puts $list [join {instance master island x_um y_um orient clock clock_net tie_nets} \t]
    foreach number [lsort -integer [dict keys $islands]] {
        foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $islands $number]] {
            lassign [$inst getLocation] x y
            set clock -
            set clock_net -
            set tie_nets {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {![$iterm isInputSignal] || $net eq "NULL"} {
                    continue
                }
                if {[string match SDF* [cell_kind $inst]] && [[$iterm getMTerm] getName] eq "CLK"} {
                    set clock [clock_root $iterm]
                    set clock_net [$net getName]
                } else {
                    lappend tie_nets [$net getName]
                }
            }
            if {[string match TIE* [cell_kind $inst]]} {
                set tie_nets [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? [[$iterm getNet] getName] : [continue]}}]
            }
            puts $list [join [list [$inst getName] [[$inst getMaster] getName] $number [format %.3f [microns $x]] \
                [format %.3f [microns $y]] [$inst getOrient] $clock $clock_net [join [lsort -unique $tie_nets] ,]] \t]
        }
    }
    close $list
}

if {$standalone} {
    if {[llength $failures]} {
        puts "check_spares: [llength $failures] failed: $failures"
        exit 1
    }
    puts "check_spares: all passed"
}
