source [file join $flow_dir timing_summary.tcl]

# CORNERS
# Repair sees setup and hold at SS and hold at FF. Each corner reads the partitions' routed views of that corner.
set corners {slow {SS ss} fast {FF ff}}
set partition_view_dir final_views

proc macro_corner_libs {view} {
    lmap partition $::partition_masters {
        file join [partition_build $partition] $::partition_view_dir ${partition}_$view.lib
    }
}

# Each corner reads the one set of extracted wires.
proc read_corner_spef {path} {
    foreach corner [dict keys $::corners] {
        read_spef -corner $corner $path
    }
}

# PARTITION CLOCK ARRIVALS
# A partition's registers see the clock at its pin plus the partition's own mean insertion, which its timing view
# session wrote into its log at each corner.
proc partition_insertion {partition view} {
    set log [open [file join [partition_build $partition] final_views_$view.log]]
    set text [read $log]
    close $log
    if {![regexp {mean register clock arrival ([-0-9.]+) ps} $text -> insertion]} {
        error "no mean clock arrival in the $view view log of $partition"
    }
    return $insertion
}

proc pin_arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising core_clk arrival at $pin"
    }
    expr {($early + $late) / 2.0}
}

# The clock pins of the top's registers on the stream ports' paths.
proc port_register_clock_pins {} {
    set inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tdest[*] m_axis_tready}]
    set outputs [get_ports {s_axis_tready s_axis_lane_ready[*] m_axis_tdata[*] m_axis_tvalid m_axis_tlast \
        m_axis_tdest[*]}]
    registers_on_ports $inputs $outputs
}

proc registers_on_ports {inputs outputs} {
    set clock_pins {}
    foreach pin [all_registers -clock core_clk -clock_pins] {
        dict set clock_pins [get_full_name [$pin instance]] $pin
    }
    set found {}
    foreach inst [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
            [get_fanin -to $outputs -startpoints_only -only_cells]] {
        set name [get_full_name $inst]
        if {[dict exists $clock_pins $name]} {
            dict set found $name [dict get $clock_pins $name]
        }
    }
    dict values $found
}

# Mean arrivals at each corner in ps: the top's registers, the top's registers on port paths, and each partition.
proc clock_arrivals {} {
    set arrivals {}
    set port_pins [port_register_clock_pins]
    dict for {name corner} $::corners {
        lassign $corner cell_corner view
        dict set arrivals $name top [mean_clock_arrival core_clk $name]
        set sum 0.0
        foreach pin $port_pins {
            set sum [expr {$sum + [pin_arrival $pin $name]}]
        }
        dict set arrivals $name ports [expr {$sum / [llength $port_pins]}]
        foreach inst $::partitions {
            set master [[$inst getMaster] getName]
            dict set arrivals $name [$inst getName] [expr {[pin_arrival [$inst getName]/$::macro_clock_pin $name] + \
                [partition_insertion $master $view]}]
        }
        foreach group [port_branch_names] {
            dict set arrivals $name $group [port_branch_arrival $group $name]
        }
    }
    return $arrivals
}

# PORT REGISTER BRANCHES
# Where the level has them, the registers on each group of stream ports hang on a clock branch of their own,
# whose leaf nets are named after the group.
proc port_branch_names {} {
    expr {[info exists ::port_branch_groups] ? [dict keys $::port_branch_groups] : {}}
}

proc port_branch_clock_pins {group} {
    set pins {}
    for {set index 0} {[set net [[ord::get_db_block] findNet ${group}_clock_leaf_$index]] ne "NULL"} {incr index} {
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "INPUT"} {
                lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
    if {[llength $pins] == 0} {
        error "no registers on the clock branch of $group"
    }
    return $pins
}

# The mean arrival of a branch's registers at a corner.
proc port_branch_arrival {group corner} {
    set sum 0.0
    set pins [port_branch_clock_pins $group]
    foreach pin $pins {
        set sum [expr {$sum + [pin_arrival $pin $corner]}]
    }
    expr {$sum / [llength $pins]}
}

# The partitions aim midway between the top's registers and those of them on port paths, which sign-off holds
# to the mean. Where the port registers have branches of their own, these are balanced too, and every branch
# aims at the top's mean.
proc reference_arrival {arrivals} {
    if {[llength [port_branch_names]]} {
        return [dict get $arrivals top]
    }
    expr {([dict get $arrivals top] + [dict get $arrivals ports]) / 2.0}
}

proc report_clock_arrivals {stage} {
    set arrivals [clock_arrivals]
    set report [open [file join $::report_dir clock_arrivals_$stage.rpt] w]
    dict for {corner values} $arrivals {
        set spread [expr {[tcl::mathfunc::max {*}[dict values $values]] - [tcl::mathfunc::min {*}[dict values $values]]}]
        foreach {name value} $values {
            puts $report [format "%-6s %-10s %7.1f" $corner $name $value]
        }
        puts $report [format "%-6s %-10s %7.1f" $corner spread $spread]
        puts [format "arrivals %s %s: %s, spread %.1f ps" $stage $corner \
            [join [dict values [dict map {name value} $values {format "%s %.1f" $name $value}]] {, }] $spread]
    }
    close $report
    return $arrivals
}
