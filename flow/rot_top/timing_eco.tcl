source [file join [file dirname [file dirname [file normalize [info script]]]] common.tcl]
source [file join $flow_dir rot_top backend.tcl]
open_corners balanced
read_corner_spef [file join $build_dir balanced.spef]
set db [ord::get_db]
set block [ord::get_db_block]
set partitions [concat [find_macros rot_lane *] [find_macros rot_buffer *]]
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
report_corners eco_start

# TIMING ECO
# The last setup misses on the extracted wires are repaired on the routed database. Every cell keeps its place
# unless repair changes it, and only the nets of new, resized or moved cells are routed again.
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
remove_fillers
global_route -start_incremental

# UNLOADED CLOCK BUFFERS
# Tree buffers whose registers moved to the port branches drive nothing. They go, and so do those above them that
# lose their last load, and the nets that fed them are routed again.
set unloaded {}
set found 1
while {$found} {
    set found 0
    foreach inst [$block getInsts] {
        set output [$inst findITerm Y]
        if {![string match clkbuf* [$inst getName]] || $output eq "NULL" || [$output getNet] eq "NULL"} {
            continue
        }
        set net [$output getNet]
        if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            lappend unloaded [[[$inst findITerm A] getNet] getName]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            set found 1
        }
    }
}
puts "timing eco: [llength $unloaded] clock buffers without loads removed"

# PORT BUFFERS
# Repair on the global routes may join logic to an input port past its buffer, to win a few ps on the port's
# path. Those loads get a buffer beside the port again, and the port's net and that buffer are kept from repair,
# so that every input port meets a buffer before its logic.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set port_buffers {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports} {
        continue
    }
    set logic {}
    foreach iterm [$net getITerms] {
        if {![string match {BUF*} [[[$iterm getInst] getMaster] getName]]} {
            lappend logic $iterm
        }
    }
    if {$logic eq {}} {
        continue
    }
    set name [regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
    set buffer [odb::dbInst_create $block [$db findMaster $port_buffer_master] port_buffer_$name]
    set buffered [odb::dbNet_create $block ${name}_buffered]
    foreach iterm $logic {
        $iterm disconnect
        $iterm connect $buffered
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    set box [$bterm getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    lappend port_buffers [$buffer getName]
    set_dont_touch [get_nets [$net getName]]
    set_dont_touch [get_cells [$buffer getName]]
}
puts "timing eco: [llength $port_buffers] port buffers put back ([join $port_buffers {, }])"
repair_timing -setup -setup_margin $eco_setup_margin -few_cells -skip_cell_moves
repair_timing -hold -hold_margin $hold_margin

set changed {}
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]
            || [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}

set reroute [lmap name $unloaded {expr {[$block findNet $name] ne "NULL" ? [$block findNet $name] : [continue]}}]
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend reroute $net
        }
    }
}
set reroute [lsort -unique $reroute]
foreach net $reroute {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
route_signal_layers eco_drc.rpt

# FILL
filler_placement $fill_cells
check_placement -verbose
global_connect

set record [open [file join $report_dir timing_eco.rpt] w]
puts $record "cells_changed [llength $changed]"
puts $record "nets_rerouted [llength $reroute]"
foreach inst $changed {
    puts $record "changed [$inst getName] [[$inst getMaster] getName]"
}
close $record
puts "timing eco: [llength $changed] cells new, resized or moved, [llength $reroute] nets routed again"

# FINAL
save_final_layout
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef [file join $build_dir final.spef]
read_corner_spef [file join $build_dir final.spef]
report_clock_arrivals final
report_corners final
report_design_area
