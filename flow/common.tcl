set flow_dir [file dirname [file normalize [info script]]]
set root_dir [file dirname $flow_dir]
set level $::env(FLOW_LEVEL)
set design $level
set build_dir [file normalize $::env(FLOW_BUILD)]
set report_dir [file join $build_dir reports]
file mkdir $report_dir

# KIT
set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set tech_lef [file join $platform_dir lef asap7_tech_1x_201209.lef]
set cell_lefs {}
foreach flavour {R L SL} {
    lappend cell_lefs [file join $platform_dir lef asap7sc7p5t_28_${flavour}_1x_220121a.lef]
}

# Liberty of every cell group and threshold voltage at one corner (SS, TT or FF).
proc corner_libs {corner} {
    set libs {}
    foreach flavour {R L SL} {
        foreach {group date} {SEQ 220123 INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
            lappend libs {*}[glob [file join $::platform_dir lib NLDM \
                asap7sc7p5t_${group}_${flavour}VT_${corner}_nldm_${date}.lib*]]
        }
    }
    return $libs
}

set slow_libs [corner_libs SS]

set site asap7sc7p5t
set row_height 0.27
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set hold_buffer_master BUFx2_ASAP7_75t_R
set port_buffer_master BUFx3_ASAP7_75t_R
set macro_clock_pin clk
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL*}

# SCAN FLOPS
# Each flop of the netlist and its scan twin. SDFH has QN alone, like the DFFHQN cells that synthesis maps to.
set scan_twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_flop_area_master SDFHx1_ASAP7_75t_R

# LANE PORT
# The lane's bank pool, write and read ports, in pin order from the lane's inner end. The buffer repeats the
# order for each lane, mirrored for lanes 1 and 3, so that the wires between them run straight.
set lane_port_order {
    alloc_req alloc_grant alloc_bank free_valid free_bank
    bw_valid bw_bank bw_addr bw_data
    br_valid br_bank br_addr br_rot
    bd_valid bd_data
}
set lane_port_inset 2.0
set channel_width 8.0
set pin_pitch 0.192
set pin_length 0.24

source [file join $flow_dir $level.tcl]

proc read_libraries {} {
    source [file join $::platform_dir liberty_suppressions.tcl]
    foreach lib [concat $::slow_libs $::macro_libs] {
        read_liberty $lib
    }
}

# The SDC is read at every stage. Its warnings are kept, since a constraint that matches nothing only warns.
proc read_constraints {} {
    utl::redirectStringBegin
    read_sdc $::sdc_file
    set ::sdc_messages [utl::redirectStringEnd]
    puts -nonewline $::sdc_messages
}

# Abstracts, synthesized netlist and constraints for the floorplan
proc read_netlist {} {
    read_lef $::tech_lef
    foreach lef [concat $::cell_lefs $::macro_lefs] {
        read_lef $lef
    }
    read_libraries
    read_verilog [file join $::build_dir synth.v]
    link_design $::design
    read_constraints
}

proc open_stage {stage} {
    read_libraries
    read_db [file join $::build_dir $stage.odb]
    read_constraints
    source [file join $::platform_dir setRC.tcl]
}

# A back-end stage opens both corners, each with the cells' Liberty of its corner and the macro views that the
# level gives it. A stage after the tree reads the SDC with the tree built, so that the port delays count from
# the registers' mean clock arrival. Wires are estimated first, since the SDC picks the register nearest that
# mean as it is read.
proc open_corners {stage} {
    define_corners {*}[dict keys $::corners]
    source [file join $::platform_dir liberty_suppressions.tcl]
    dict for {name corner} $::corners {
        lassign $corner cell_corner view
        foreach lib [concat [corner_libs $cell_corner] [macro_corner_libs $view]] {
            read_liberty -corner $name $lib
        }
    }
    read_db [file join $::build_dir $stage.odb]
    source [file join $::platform_dir setRC.tcl]
    set_wire_rc -clock -layer $::clock_wire_layer
    estimate_parasitics -placement
    set ::clock_tree_built [expr {$stage ne "place"}]
    read_constraints
    if {$::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
    set_dont_use $::dont_use_cells
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

proc save_stage {stage} {
    write_db [file join $::build_dir $stage.odb]
}

# SUPPLIES
proc connect_supplies {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    global_connect
    set_voltage_domain -name CORE -power VDD -ground VSS
}

# Straps of a grid, each as layer, width, spacing, pitch and offset.
proc add_straps {grid straps} {
    foreach strap $straps {
        lassign $strap layer width spacing pitch offset
        add_pdn_stripe -grid $grid -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
    }
}

proc check_supplies {} {
    set unconnected {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend unconnected [$inst getName]/[[$iterm getMTerm] getName]
            }
        }
    }
    if {[llength $unconnected]} {
        error "[llength $unconnected] supply pins unconnected, such as [lrange $unconnected 0 4]"
    }
    check_power_grid -net VDD
    check_power_grid -net VSS
}

# PLACEMENT
# Port buffers, design repair, and a tie cell of its own for every load of a tie.
proc repair_placed_design {} {
    estimate_parasitics -placement
    buffer_ports -buffer_cell $::port_buffer_master
    repair_design
    set ties {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match TIE* $master]} {
            dict set ties $master [expr {[string match TIEHI* $master] ? "H" : "L"}]
        }
    }
    dict for {master pin} $ties {
        repair_tie_fanout $master/$pin
    }
}

# Detailed placement, checked, with the supplies of moved and new cells connected.
proc legalize_placement {} {
    detailed_placement
    optimize_mirroring
    check_placement -verbose
    global_connect
}

# SCAN CHAINS
proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# QN feeds the next SI, so the data inverts at every flop of a chain. The last flop drives the port through a
# buffer, so that the port's net keeps its name.
proc stitch_chain {chain flops} {
    set net [port_net scan_in\[$chain\]]
    foreach inst $flops {
        [$inst findITerm SI] connect $net
        set output [$inst findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_QN]
            $output connect $net
        }
    }
    set out_net [port_net scan_out\[$chain\]]
    if {[llength [$out_net getITerms]]} {
        error "scan_out\[$chain\] is driven already"
    }
    set master [[ord::get_db] findMaster $::hold_buffer_master]
    set buffer [odb::dbInst_create [ord::get_db_block] $master scan_out_buffer_$chain]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out_net
    lassign [[lindex $flops end] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}

# ROUTING
# Wires of the global routes replace the estimates of placement. Moved and new cells get new routes.
proc repair_on_global_routes {} {
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $::setup_margin
    repair_timing -hold -hold_margin $::hold_margin
    detailed_placement
    check_placement -verbose
    global_route -end_incremental
    estimate_parasitics -global_routing
}

proc route_signal_layers {drc_report} {
    lassign [split $::signal_layers -] bottom_layer top_layer
    detailed_route -output_drc [file join $::report_dir $drc_report] -bottom_routing_layer $bottom_layer \
        -top_routing_layer $top_layer -verbose 1
}

proc save_final_layout {} {
    save_stage final
    write_def [file join $::build_dir final.def]
    write_verilog [file join $::build_dir final.v]
    write_verilog -include_pwr_gnd [file join $::build_dir final_pg.v]
}

# ABSTRACT
# Every routing layer up to the level's top layer is closed over the whole outline, also one that the stage
# doesn't use yet, so that the parent routes over the partition only above that layer.
proc write_abstract {stage path} {
    read_db [file join $::build_dir $stage.odb]
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set top_level [[[ord::get_db_tech] findLayer $::top_layer] getRoutingLevel]
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top_level} {
            odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
        }
    }
    write_abstract_lef -bloat_occupied_layers $path
}

proc find_macros {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

proc master_area {name} {
    set master [[ord::get_db] findMaster $name]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# Flops, the area of other cells and of all cells (fill and decap aside), macro area and macro signal inputs (the
# clock pin aside), and the area that the outline keeps for what later stages add: the hold buffers on macro
# inputs and the clock tree.
proc census {} {
    set flops 0
    set cell_area 0.0
    set logic_area 0.0
    set macro_area 0.0
    set macro_inputs 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set area [master_area [$master getName]]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne $::macro_clock_pin} {
                    incr macro_inputs
                }
            }
            continue
        }
        if {[string match *SPACER* [$master getType]] || [string match DECAP* [$master getName]]} {
            continue
        }
        set cell_area [expr {$cell_area + $area}]
        if {[regexp {^S?DFF|^SDF} [$master getName]]} {
            incr flops
        } else {
            set logic_area [expr {$logic_area + $area}]
        }
    }
    set hold_area [expr {$::hold_buffers_per_input * $macro_inputs * [master_area $::hold_buffer_master]}]
    set tree_area [expr {ceil(double($flops) / $::tree_sinks_per_buffer) * [master_area $::tree_buffer_master]}]
    return [dict create flops $flops cell_area $cell_area logic_area $logic_area macro_area $macro_area \
        macro_inputs $macro_inputs \
        hold_area $hold_area tree_area $tree_area]
}

# Ports of a pin group in pin order. A name matches a port or a bus, without the bit index, and may hold
# wildcards.
proc group_ports {names} {
    set ports {}
    foreach name $names {
        set matched {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {[string match $name [regsub {\[[0-9]+\]$} [$bterm getName] {}]]} {
                lappend matched [$bterm getName]
            }
        }
        if {[llength $matched] == 0} {
            error "no port matches $name"
        }
        lappend ports {*}[lsort -dictionary $matched]
    }
    return $ports
}
