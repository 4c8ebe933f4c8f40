source [file join [file dirname [file normalize [info script]]] read_layout.tcl]

set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set failures {}

proc judge {name passed detail} {
    puts [format "check %-12s %s  %s" $name [expr {$passed ? "PASS" : "FAIL"}] $detail]
    if {!$passed} {
        lappend ::failures $name
    }
}

proc level_of {layer} {
    [$::tech findLayer $layer] getRoutingLevel
}

# UTILIZATION
# Cells and macros over the core. Before the clock tree and hold repair, their allowances from the outline count
# in their place.
set cells [census]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set names [lmap inst [$block getInsts] {$inst getName}]
set pending 0.0
if {[llength [lsearch -all -glob $names clkbuf*]] == 0} {
    set pending [expr {$pending + [dict get $cells tree_area]}]
}
if {[llength [lsearch -all -glob $names hold*]] == 0} {
    set pending [expr {$pending + [dict get $cells hold_area]}]
}
set placed [expr {([dict get $cells cell_area] + [dict get $cells macro_area]) / $core_area}]
set planned [expr {$placed + $pending / $core_area}]
# A speed grade keeps the released outline and may fill it up to its own bound.
if {[info exists utilization_bound]} {
    judge utilization [expr {$planned <= $utilization_bound}] [format \
        "%.1f%% with %.1f points of tree and hold allowance (placed %.1f%%), bound %.0f%%" \
        [expr {100 * $planned}] [expr {100 * $pending / $core_area}] [expr {100 * $placed}] \
        [expr {100 * $utilization_bound}]]
} else {
    judge utilization [expr {abs($planned - $utilization) <= 0.01}] [format \
        "%.1f%% with %.1f points of tree and hold allowance (placed %.1f%%), target %.0f%% +- 1" \
        [expr {100 * $planned}] [expr {100 * $pending / $core_area}] [expr {100 * $placed}] [expr {100 * $utilization}]]
}

# KEEP-OUTS
# Every macro has its halo, and no row reaches into it.
lassign $macro_halo halo_x halo_y
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set faults {}
foreach inst $macros {
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
        lappend faults "[$inst getName] has no halo"
        continue
    }
    if {[$halo xMin] < [ord::microns_to_dbu $halo_x] || [$halo xMax] < [ord::microns_to_dbu $halo_x]
            || [$halo yMin] < [ord::microns_to_dbu $halo_y] || [$halo yMax] < [ord::microns_to_dbu $halo_y]} {
        lappend faults "[$inst getName] has a halo under $halo_x x $halo_y um"
    }
    set box [$inst getBBox]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] < [$box xMax] + [$halo xMax] && [$box xMin] - [$halo xMin] < [$row_box xMax]
                && [$row_box yMin] < [$box yMax] + [$halo yMax] && [$box yMin] - [$halo yMin] < [$row_box yMax]} {
            lappend faults "row [$row getName] enters the keep-out of [$inst getName]"
            break
        }
    }
}
judge keep_outs [expr {[llength $macros] > 0 && [llength $faults] == 0}] "[llength $macros] macros [join $faults {, }]"

# MACRO ORIENTATION
set faults {}
set grouped {}
foreach group $macro_groups {
    lassign $group master pattern side anchor orientation
    set insts [find_macros $master $pattern]
    if {[llength $insts] == 0} {
        lappend faults "no $master matches $pattern"
    }
    foreach inst $insts {
        lappend grouped [$inst getName]
        if {[$inst getOrient] ne $orientation} {
            lappend faults "[$inst getName] is [$inst getOrient], planned $orientation"
        }
        set box [$inst getBBox]
        set centre [expr {([$box xMin] + [$box xMax]) / 2 - [$die xMin]}]
        if {($side eq "west") != ($centre < [$die dx] / 2)} {
            lappend faults "[$inst getName] is not in the $side half"
        }
    }
}
foreach inst $macros {
    if {[$inst getName] ni $grouped} {
        lappend faults "[$inst getName] is in no macro group"
    }
}
judge macros [expr {[llength $faults] == 0}] "[llength $grouped] in [llength $macro_groups] groups [join $faults {, }]"

# PIN SIDES
# Each group lies on its edge and within its stretch, which is its pin count at the pin pitch with room for the
# tracks skipped under straps.
set faults {}
set assigned {}
foreach group $pin_groups {
    lassign $group edge start direction names
    if {[catch {group_ports $names} ports]} {
        lappend faults $ports
        continue
    }
    set start [expr $start]
    set span [expr {1.5 * [llength $ports] * $pin_pitch}]
    set low [dict get [list 1 [expr {$start - 0.1}] -1 [expr {$start - $span}] 0 [expr {$start - $span / 2}]] $direction]
    set high [expr {$low + $span + 0.1}]
    foreach port $ports {
        lappend assigned $port
        set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
        set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set on_edge [dict get [list south [expr {[$box yMin] == [$die yMin]}] north [expr {[$box yMax] == [$die yMax]}]] $edge]
        if {!$on_edge || $x < $low || $x > $high} {
            lappend faults "$port at x $x is not on the $edge edge from $low to $high"
        }
    }
}
foreach bterm [$block getBTerms] {
    set type [[$bterm getNet] getSigType]
    if {$type in {POWER GROUND}} {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getName] ne $supply_pin_layer} {
                    lappend faults "supply pin [$bterm getName] on [[$box getTechLayer] getName]"
                }
            }
        }
    } elseif {[$bterm getName] ni $assigned} {
        lappend faults "[$bterm getName] is in no pin group"
    }
}
judge pins [expr {[llength $faults] == 0}] "[llength $assigned] signal pins in [llength $pin_groups] groups [join [lrange $faults 0 9] {, }]"

# SCAN
# Every flop is a scan flop. Once stitched, each chain runs from its scan_in to its scan_out through SI and QN,
# across buffers and inverters only, and the chains take every flop once, in lengths that differ by one at most.
set flops {}
set plain {}
set spare_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] && [string match spare_* [$inst getName]]} {
        lappend spare_flops $inst
    } elseif {[string match SDF* $master]} {
        lappend flops $inst
    } elseif {[regexp {^DFF|^DHL|^DLL} $master]} {
        lappend plain [$inst getName]
    }
}
set stitched [lmap flop $flops {expr {[[$flop findITerm SI] getNet] ne "NULL" ? $flop : [continue]}}]

proc scan_successors {net} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[string match {scan_out\[*} [$bterm getName]]} {
            lappend found [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend found [list flop $inst]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[scan_successors [$output getNet]]
                }
            }
        }
    }
    return $found
}

set faults {}
set detail "[llength $flops] scan flops"
if {[llength $spare_flops]} {
    append detail ", [llength $spare_flops] spare flops off the chains"
}

if {[llength $plain]} {
    lappend faults "[llength $plain] flops or latches are not scan flops, such as [lrange $plain 0 2]"
}
if {[llength $stitched] == 0} {
    append detail ", chains not stitched yet"
} elseif {[llength $stitched] != [llength $flops]} {
    lappend faults "[llength $stitched] of [llength $flops] scan flops stitched"
} else {
    set visited [dict create]
    set lengths {}
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set bterm [$block findBTerm scan_in\[$chain\]]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            lappend faults "no scan_in\[$chain\]"
            continue
        }
        set next [scan_successors [$bterm getNet]]
        set length 0
        while {[llength $next] == 1 && [lindex $next 0 0] eq "flop"} {
            set flop [lindex $next 0 1]
            if {[dict exists $visited $flop]} {
                lappend faults "chain $chain meets [$flop getName] again"
                break
            }
            dict set visited $flop $chain
            incr length
            set next [scan_successors [[$flop findITerm QN] getNet]]
        }
        if {$next ne [list [list port scan_out\[$chain\]]]} {
            lappend faults "chain $chain ends at [llength $next] loads after $length flops"
        }
        lappend lengths $length
    }
    if {[dict size $visited] != [llength $flops]} {
        lappend faults "chains hold [dict size $visited] of [llength $flops] scan flops"
    }
    if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
        lappend faults "chain lengths $lengths"
    }
    set detail "[llength $lengths] chains of [join $lengths {, }] flops"
    if {[llength $spare_flops]} {
        append detail ", [llength $spare_flops] spare flops off the chains"
    }
}
judge scan [expr {[llength $faults] == 0}] "$detail [join $faults {, }]"

# ROUTING LAYERS
# The level's top layer comes from its sign-off limits. No signal layer of the settings, and no signal pin, lies
# above it, and the supply pins are on it.
set faults {}
set limits_file [file join $root_dir signoff $level.limits.toml]
set limits [open $limits_file]
set limits_text [read $limits]
close $limits
if {![regexp -line {^\[routing\]\s*\n(?:[^\[].*\n)*?top_layer\s*=\s*"(\w+)"} $limits_text -> limit_layer]} {
    lappend faults "no top_layer under \[routing\] in $limits_file"
} else {
    set top_level [level_of $limit_layer]
    foreach {name layers} [list signal_layers $signal_layers clock_layers $clock_layers] {
        if {[level_of [lindex [split $layers -] 1]] > $top_level} {
            lappend faults "$name $layers reach above $limit_layer"
        }
    }
    if {[level_of $pin_layer] > $top_level} {
        lappend faults "pin layer $pin_layer is above $limit_layer"
    }
    if {$supply_pin_layer ne $limit_layer} {
        lappend faults "supply pins on $supply_pin_layer, not on $limit_layer"
    }
    foreach bterm [$block getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                    lappend faults "[$bterm getName] on [[$box getTechLayer] getName]"
                }
            }
        }
    }
}
judge layers [expr {[llength $faults] == 0}] "top layer [expr {[info exists limit_layer] ? $limit_layer : {unknown}}] [join [lrange $faults 0 9] {, }]"

# SPARE CELLS
if {[info exists spare_islands]} {
    source [file join $root_dir scripts check_spares.tcl]
}

if {[llength $failures]} {
    puts "check_floorplan: [llength $failures] failed: $failures"
    exit 1
}
puts "check_floorplan: all passed"
