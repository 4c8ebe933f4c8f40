source [file join [file dirname [file dirname [file normalize [info script]]]] common.tcl]
source [file join $flow_dir rot_top backend.tcl]
open_corners route
read_corner_spef [file join $build_dir route.spef]
set db [ord::get_db]
set block [ord::get_db_block]
set partitions [concat [find_macros rot_lane *] [find_macros rot_buffer *]]
set branches [concat [lmap partition $partitions {$partition getName}] [port_branch_names]]
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# CLOCK BALANCE
# The tree stage balances the partitions' branches on estimated wires, which read the top's own tree later than
# its extracted wires do. Each branch now gives up or takes delay buffers so that its partition's mean arrival
# lies nearest the top's at both corners, by the delay that its own last buffer has at each corner.
set arrivals [report_clock_arrivals route]

proc delay_chain {name} {
    set chain {}
    foreach inst [$::block getInsts] {
        if {[regexp "^${name}_clock_delay_(\[0-9\]+)\$" [$inst getName]]} {
            lappend chain $inst
        }
    }
    return $chain
}

proc buffer_delay {inst corner} {
    expr {[pin_arrival [$inst getName]/Y $corner] - [pin_arrival [$inst getName]/A $corner]}
}

set plan {}
foreach name $branches {
    set chain [delay_chain $name]
    set end [$block findInst ${name}_clock_end]
    set reference [expr {[llength $chain] ? [lindex $chain end] : $end}]
    set best_count 0
    set best_error 1e30
    for {set count [expr {-[llength $chain]}]} {$count <= $balance_eco_limit} {incr count} {
        set error 0.0
        foreach corner [dict keys $corners] {
            set offset [expr {[dict get $arrivals $corner $name] - [reference_arrival [dict get $arrivals $corner]]}]
            set error [expr {max($error, abs($offset + $count * [buffer_delay $reference $corner]))}]
        }
        if {$error < $best_error} {
            set best_error $error
            set best_count $count
        }
    }
    puts [format "balance: %s %+d delay buffers, off the top by %.1f ps at worst" $name $best_count $best_error]
    if {$best_count != 0} {
        dict set plan $name $best_count
    }
}

# A branch that keeps its buffers is tuned finer by the threshold voltage of its delay buffers, one at a time, each
# to the flavour that brings its partition nearest the top. The cells share one outline, so no wire changes.
proc branch_arrival {name corner} {
    if {$name in [port_branch_names]} {
        return [port_branch_arrival $name $corner]
    }
    set partition [$::block findInst $name]
    set view [lindex [dict get $::corners $corner] 1]
    set master [[$partition getMaster] getName]
    expr {[pin_arrival $name/$::macro_clock_pin $corner] + [partition_insertion $master $view]}
}

proc partition_error {name arrivals} {
    set error 0.0
    dict for {corner setting} $::corners {
        set arrival [branch_arrival $name $corner]
        set error [expr {max($error, abs($arrival - [reference_arrival [dict get $arrivals $corner]]))}]
    }
    return $error
}

set swapped 0
foreach name $branches {
    if {[dict exists $plan $name]} {
        continue
    }
    foreach buffer [delay_chain $name] {
        set best_master [$buffer getMaster]
        set best_error [partition_error $name $arrivals]
        $buffer setDoNotTouch 0
        foreach flavour $delay_flavours {
            $buffer swapMaster [$db findMaster $flavour]
            set error [partition_error $name $arrivals]
            if {$error < $best_error - 0.5} {
                set best_error $error
                set best_master [$buffer getMaster]
            }
        }
        $buffer swapMaster $best_master
        if {[$best_master getName] ne $delay_buffer} {
            incr swapped
        }
    }
    puts [format "balance: %s off the top by %.1f ps at worst after the flavour of its delay buffers" \
        $name [partition_error $name $arrivals]]
}

proc unprotect {inst} {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            [$iterm getNet] setDoNotTouch 0
        }
    }
}

if {$swapped && ![dict size $plan]} {
    remove_fillers
    filler_placement $fill_cells
    check_placement -verbose
    global_connect
}

if {[dict size $plan]} {
    remove_fillers
    global_route -start_incremental
    set touched {}
    set added {}
    set index 0
    dict for {name count} $plan {
        set end [$block findInst ${name}_clock_end]
        for {set step 0} {$step < abs($count)} {incr step} {
            set chain [delay_chain $name]
            if {$count < 0} {
                # The last buffer of the chain goes, and its loads move to the net that fed it.
                set buffer [lindex $chain end]
                unprotect $buffer
                set in_net [[$buffer findITerm A] getNet]
                set out_net [[$buffer findITerm Y] getNet]
                foreach iterm [$out_net getITerms] {
                    if {[$iterm getInst] ne $buffer} {
                        unprotect [$iterm getInst]
                        $iterm disconnect
                        $iterm connect $in_net
                    }
                }
                odb::dbInst_destroy $buffer
                odb::dbNet_destroy $out_net
                lappend touched $in_net
            } else {
                set pin [$end findITerm A]
                set in_net [$pin getNet]
                unprotect $end
                lassign [$pin getAvgXY] found x y
                set master [$db findMaster $delay_buffer]
                set buffer [odb::dbInst_create $block $master ${name}_clock_delay_eco_$index]
                set out_net [odb::dbNet_create $block ${name}_clock_delay_eco_${index}_out]
                $out_net setSigType CLOCK
                $pin disconnect
                [$buffer findITerm A] connect $in_net
                [$buffer findITerm Y] connect $out_net
                $pin connect $out_net
                $buffer setLocation [expr {$x - [$master getWidth] / 2}] $y
                $buffer setPlacementStatus PLACED
                lappend touched $in_net $out_net
                lappend added $buffer
                incr index
            }
        }
    }

    # Only the new buffers move into place, so that no other cell loses its wires.
    if {[llength $added]} {
        set held {}
        foreach inst [$block getInsts] {
            if {$inst ni $added && [$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend held $inst
            }
        }
        detailed_placement
        foreach inst $held {
            $inst setPlacementStatus PLACED
        }
    }
    foreach net [lsort -unique $touched] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    route_signal_layers balance_drc.rpt
    filler_placement $fill_cells
    check_placement -verbose
    global_connect
}

# FINAL
# The database and the DEF are written ahead of extraction, which drops the router's patches. A level with a
# timing ECO writes them for that stage.
foreach inst [$block getInsts] {
    if {[regexp {_clock_(driver|end|delay_[0-9]+|delay_eco_[0-9]+)$} [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
set output final
if {[info exists eco_setup_margin]} {
    set output balanced
    save_stage $output
    write_def [file join $build_dir $output.def]
    write_verilog [file join $build_dir $output.v]
} else {
    save_final_layout
}

# TIMING
# One set of extraction rules serves both corners, and each corner reads it.
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef [file join $build_dir $output.spef]
read_corner_spef [file join $build_dir $output.spef]
report_clock_arrivals $output
report_corners $output
report_design_area
