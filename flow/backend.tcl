source [file join $flow_dir ${level}_backend.tcl]

# CORNERS
# Repair sees setup and hold at the slow corner and hold at the fast one. The SRAMs have a typical view alone,
# which serves both, with the derates of the SDC.
set corners {slow SS fast FF}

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

# A stage after the tree reads the SDC with the tree built, so that the port delays count from the registers'
# mean clock arrival. Wires are estimated first, since the SDC picks the register nearest that mean as it is read.
proc open_corners {stage} {
    define_corners {*}[dict keys $::corners]
    source [file join $::platform_dir liberty_suppressions.tcl]
    dict for {name corner} $::corners {
        foreach lib [concat [corner_libs $corner] $::macro_libs] {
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

# TIMING SUMMARY
# Worst setup and hold slack at each corner and the setup TNS of all, in ps, and the worst paths.
proc corner_slack {side corner} {
    with_output_to_variable text {report_checks -path_delay $side -scenes $corner -format slack_only}
    set slacks [regexp -all -inline -line {^\S+\s+(-?[0-9.]+)$} $text]
    set worst 1e30
    foreach {line slack} $slacks {
        set worst [expr {min($worst, $slack)}]
    }
    return $worst
}

proc report_corners {stage} {
    set summary [open [file join $::report_dir timing_$stage.rpt] w]
    set lines [list [format "setup_tns_ps %.1f" [expr {[sta::total_negative_slack_cmd max] * 1e12}]]]
    foreach corner [dict keys $::corners] {
        lappend lines [format "setup_slack_ps_%s %.1f" $corner [corner_slack max $corner]]
        lappend lines [format "hold_slack_ps_%s %.1f" $corner [corner_slack min $corner]]
    }
    foreach line $lines {
        puts $summary $line
        puts "timing $stage: $line"
    }
    close $summary
    set paths [file join $::report_dir timing_${stage}_paths.rpt]
    report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout input_pin} -digits 1 > $paths
    report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout input_pin} -digits 1 >> $paths
    foreach corner [dict keys $::corners] {
        report_clock_latency -scenes $corner -digits 1 >> $paths
        report_clock_skew -scenes $corner -digits 1 >> $paths
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $paths
}
