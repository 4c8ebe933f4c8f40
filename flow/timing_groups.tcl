source [file join [file dirname [info script]] common.tcl]
if {[info exists partition_masters]} {
    source [file join $flow_dir rot_top backend.tcl]
} else {
    source [file join $flow_dir backend.tcl]
}

# Setup at SS by path group after the tree: worst slack, total negative slack, and on the worst path how much
# the capture clock arrives before the launch clock. Placed stages use estimated wires, routed ones the SPEF.
set stage $::env(FLOW_STAGE)
open_corners $stage
if {$stage eq "final"} {
    foreach corner [dict keys $corners] {
        read_spef -corner $corner [file join $build_dir final.spef]
    }
}

# GROUPS
# Each group as name, startpoints and endpoints; an empty list means any.
proc cells_matching {patterns} {
    set cells {}
    foreach pattern $patterns {
        lappend cells {*}[get_cells -quiet $pattern]
    }
    return $cells
}
proc register_pins {patterns} {
    set pins {}
    foreach cell [cells_matching $patterns] {
        if {[get_property $cell is_sequential] || [get_property [get_lib_cells -of_objects $cell] is_memory]} {
            lappend pins {*}[get_pins -quiet -of_objects $cell -filter "direction == input"]
        }
    }
    return $pins
}
set gates [get_cells -quiet -filter "ref_name =~ ICG*"]
set gate_pins [get_pins -quiet -of_objects $gates -filter "direction == input"]
set data_inputs [delete_from_list [all_inputs] [get_ports {clk core_clk ring_clk scan_en} -quiet]]

# Functional paths start at registers, macros and data inputs. The scan enable is free in the flow's
# constraints and forms a group of its own.
set macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_clock_pins {*}[get_pins -quiet [$inst getName]/$macro_clock_pin]
    }
}
set functional_starts [concat [all_registers -clock_pins] $macro_clock_pins $data_inputs]

set scan_enable [list scan_enable [get_ports scan_en] {}]
switch $design {
    rot_lane {
        set groups [list \
            [list coder_loops {} [register_pins {u_encoder.* u_decoder.* u_dec_ctx.*}]] \
            [list strips {} [register_pins {u_enc_strip.* u_dec_strip.*}]] \
            [list control {} [register_pins {u_ctrl.*}]] \
            [list clock_gate_enables {} $gate_pins] \
            [list partition_inputs $data_inputs {}] \
            [list partition_outputs {} [all_outputs]] \
            $scan_enable]
    }
    rot_buffer {
        set groups [list \
            [list crossbars {} [register_pins {u_write_xbar.* u_read_xbar.*}]] \
            [list banks {} [register_pins {*bank*}]] \
            [list allocation {} [register_pins {u_alloc.*}]] \
            [list clock_gate_enables {} $gate_pins] \
            [list partition_inputs $data_inputs {}] \
            [list partition_outputs {} [all_outputs]] \
            $scan_enable]
    }
    rot_top {
        set partition_pins [get_pins -quiet -of_objects [get_cells -quiet {u_lane* u_buffer}]]
        set groups [list \
            [list stream_inputs [get_ports {s_axis_t* m_axis_tready}] {}] \
            [list stream_outputs {} [get_ports {s_axis_tready s_axis_lane_ready* m_axis_t*}]] \
            [list into_partitions {} [get_pins -quiet $partition_pins -filter "direction == input"]] \
            [list from_partitions [get_pins -quiet $partition_pins -filter "direction == output"] {}] \
            [list dispatcher {} [register_pins {u_dispatch.*}]] \
            [list merger {} [register_pins {u_merge.*}]] \
            [list clock_gate_enables {} $gate_pins] \
            [list registers_and_ring {} [register_pins {u_core_regs.* u_ring_node.* u_engine_status.*}]] \
            $scan_enable]
    }
}

# REPORT
proc clock_delays {text} {
    set delays [regexp -all -inline {([-0-9.]+)\s+[-0-9.]+\s+clock network delay \(propagated\)} $text]
    lmap {match delay} $delays {set delay}
}

set report [open [file join $report_dir timing_groups_$stage.rpt] w]
puts $report [format "%-20s %9s %10s %6s %8s %8s %7s  %s" group worst_ps tns_ps fails launch capture lost worst_path]
foreach group $groups {
    lassign $group name from to
    set options [list -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $from]} {
        lappend options -from $from
    } else {
        lappend options -from $functional_starts
    }
    if {[llength $to]} {
        lappend options -to $to
    }
    set paths [find_timing_paths {*}$options]
    if {[llength $paths] == 0} {
        puts $report [format "%-20s  no paths" $name]
        continue
    }
    set tns 0.0
    set fails 0
    foreach path $paths {
        set slack [get_property $path slack]
        if {$slack < 0} {
            set tns [expr {$tns + $slack}]
            incr fails
        }
    }
    set worst [lindex $paths 0]
    set start [get_full_name [get_property $worst startpoint]]
    set end [get_full_name [get_property $worst endpoint]]
    with_output_to_variable text {report_checks -corner slow -from [get_property $worst startpoint] \
        -to [get_property $worst endpoint] -format full -digits 1}
    lassign [clock_delays $text] launch capture
    if {$launch eq "" || $capture eq ""} {
        set launch 0.0
        set capture 0.0
    }
    puts $report [format "%-20s %9.1f %10.1f %6d %8.1f %8.1f %7.1f  %s -> %s" $name \
        [get_property $worst slack] $tns $fails $launch $capture [expr {$launch - $capture}] $start $end]
}
close $report
puts [read [open [file join $report_dir timing_groups_$stage.rpt]]]
