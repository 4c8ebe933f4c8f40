set root_dir [file dirname [file dirname [file normalize [info script]]]]
set build_dir [file join $root_dir build]
set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set lib_dir [file join $platform_dir lib NLDM]

proc require {path} {
    if {![file isfile $path]} {
        puts "view check: missing $path"
        exit 1
    }
    return $path
}

set failures 0

proc judge {ok text} {
    puts [format "%-4s %s" [expr {$ok ? "PASS" : "FAIL"}] $text]
    if {!$ok} {
        incr ::failures
    }
}

# LIBRARIES
source [file join $platform_dir liberty_suppressions.tcl]
foreach flavour {R L SL} {
    foreach {group date} {SEQ 220123 INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
        read_liberty [lindex [glob [file join $lib_dir asap7sc7p5t_${group}_${flavour}VT_SS_nldm_${date}.lib*]] 0]
    }
}
read_liberty [require [file join $root_dir macros sram_1r1w_128x64 sram_1r1w_128x64.lib]]
read_liberty [require [file join $lib_dir fakeram_256x64.lib]]

# First entry (no input slew, least load) of a clock-to-output table of a timing view, late or early. The writer
# puts the early table in the group with an sdf_cond.
proc view_arc {lib port kind side} {
    set file [open $lib]
    set text [read $file]
    close $file
    set start [string first "pin(\"$port\")" $text]
    set end [string first "\n    pin(" $text [expr {$start + 1}]]
    set text [string range $text $start [expr {$end < 0 ? "end" : $end}]]
    set found {}
    foreach group [lrange [split [regsub -all {timing\(\) \{} $text "\x01"] "\x01"] 1 end] {
        if {![string match "*timing_type : rising_edge;*" $group]} continue
        if {[string match "*sdf_cond*" $group] != ($side eq "early")} continue
        regexp "$kind\\(\[^)\]*\\)\[^v\]*values\\(\"(\[-0-9.\]+)" $group -> found
    }
    return $found
}

set part $::env(VIEW_CHECK)
if {$part eq "arcs"} {
    # LANE DATABASE AGAINST ITS VIEW
    # Each clock-to-output arc of the lane's SS view beside the lane's own arrival at the port's driver, with the
    # 5% derates of its views SDC and with them set to 1. The SRAM's own derates stay in both.
    set lib [require [expr {[info exists ::env(VIEW_CHECK_LIB)] ? $::env(VIEW_CHECK_LIB) : \
        [file join $build_dir rot_lane final_views rot_lane_ss.lib]}]]
    read_lef [file join $platform_dir lef asap7_tech_1x_201209.lef]
    foreach flavour {R L SL} {
        read_lef [file join $platform_dir lef asap7sc7p5t_28_${flavour}_1x_220121a.lef]
    }
    read_lef [file join $root_dir macros sram_1r1w_128x64 sram_1r1w_128x64.lef]
    read_def [require [file join $build_dir rot_lane final.def]]
    read_spef [require [file join $build_dir rot_lane final.spef]]
    set ::clock_tree_built 1
    read_sdc [file join $root_dir constraints rot_lane views.sdc]
    set_propagated_clock [all_clocks]

    # The view's least load is the pin's own capacitance.
    set ports {alloc_req bw_valid br_valid free_valid out_valid}
    set_load 0.115 [get_ports $ports]

    set arrivals {}
    foreach derate {ocv none} {
        if {$derate eq "none"} {
            set_timing_derate -early -cell_delay 1.0
            set_timing_derate -late -cell_delay 1.0
            set_timing_derate -early -net_delay 1.0
            set_timing_derate -late -net_delay 1.0
        }
        foreach port $ports {
            set driver [get_pins -of_objects [get_nets $port] -filter "direction == output"]
            dict set arrivals $port $derate late [get_property $driver arrival_max_rise]
            dict set arrivals $port $derate early [get_property $driver arrival_min_rise]
        }
    }

    puts [format "%-12s %-6s %10s %12s %12s" port side view_ps lane_5%_ps lane_1.0_ps]
    foreach port $ports {
        foreach side {late early} {
            set view [view_arc $lib $port cell_rise $side]
            set derated [dict get $arrivals $port ocv $side]
            set plain [dict get $arrivals $port none $side]
            puts [format "%-12s %-6s %10.2f %12.2f %12.2f" $port $side $view $derated $plain]
            judge [expr {$view ne "" && abs($view - $plain) < 2.0 && abs($view - $derated) > 10.0}] \
                "$port $side: the view's arc is the lane's arrival without the 5% derate"
        }
    }
} else {
    # TOP AS SIGNED OFF
    # The sign-off run's export and extraction of the top, the partitions' SS views and the functional SDC.
    set run_dir [file join $build_dir signoff_rot_top]
    foreach level {rot_lane rot_buffer} {
        read_liberty [require [file join $build_dir $level final_views ${level}_ss.lib]]
    }
    read_db [require [file join $run_dir layout final.odb]]
    set spef [require [file join $run_dir parasitics SS.spef]]
    read_spef $spef
    set ::clock_tree_built 1
    set current_dir [pwd]
    cd $root_dir
    source constraints/rot_top/func.sdc
    cd $current_dir
    foreach clock [all_clocks] {
        set_propagated_clock $clock
    }
    set_operating_conditions -analysis_type on_chip_variation
    set sta_recovery_removal_checks_enabled 1
    set sta_gated_clock_checks_enabled 1
    # Reading the SDC asked for arrivals, so the wires are read again for the later loads.
    read_spef $spef

    set partitions [list lanes [get_cells -filter "ref_name == rot_lane" *] buffer [get_cells -filter "ref_name == rot_buffer" *]]
    set figures {}
    foreach derate {top none} {
        if {$derate eq "none"} {
            foreach cell {rot_lane rot_buffer} {
                foreach side {-early -late} {
                    set_timing_derate $side -cell_delay 1.0 [get_lib_cells */$cell]
                    set_timing_derate $side -cell_check 1.0 [get_lib_cells */$cell]
                }
            }
        }
        dict for {name cells} $partitions {
            set inputs [get_pins -of_objects $cells -filter "direction == input"]
            set outputs [get_pins -of_objects $cells -filter "direction == output"]
            foreach {check path} {setup max hold min} {
                dict set figures $name $check into $derate \
                    [get_property [lindex [find_timing_paths -path_delay $path -to $inputs] 0] slack]
                dict set figures $name $check out $derate \
                    [get_property [lindex [find_timing_paths -path_delay $path -through $outputs] 0] slack]
            }
        }
        report_check_types -min_period -digits 2
    }

    puts [format "%-8s %-6s %-5s %16s %16s" partition check ports "top derate ps" "derate 1.0 ps"]
    dict for {name checks} $figures {
        dict for {check sides} $checks {
            dict for {side values} $sides {
                puts [format "%-8s %-6s %-5s %16.2f %16.2f" $name $check $side [dict get $values top] [dict get $values none]]
            }
            set into [dict get $sides into]
            judge [expr {[dict get $into top] == [dict get $into none]}] \
                "$name $check into the ports: the views' checks take no derate at the top"
        }
        set out [dict get $checks setup out]
        judge [expr {[dict get $out none] - [dict get $out top] > 5.0}] \
            "$name setup out of the ports: the top's late derate acts on the views' clock-to-output arcs"
    }
}

if {$failures} {
    puts "view derate check: FAIL, $failures failed"
    exit 1
}
puts "view derate check: PASS"
