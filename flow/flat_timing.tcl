set root_dir [file dirname [file dirname [file normalize [info script]]]]
set build_dir [file join $root_dir build]
set out_dir [file normalize $::env(FLAT_OUT)]
set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set lib_dir [file join $platform_dir lib NLDM]
file mkdir $out_dir

# A speed grade names its own build folders for the partitions and its own constraints for the top.
set partition_builds [dict create rot_lane rot_lane rot_buffer rot_buffer]
foreach {partition variable} {rot_lane FLAT_LANE_BUILD rot_buffer FLAT_BUFFER_BUILD} {
    if {[info exists ::env($variable)]} {
        dict set partition_builds $partition $::env($variable)
    }
}
set constraints_dir [expr {[info exists ::env(FLAT_CONSTRAINTS)] ? $::env(FLAT_CONSTRAINTS) : "rot_top"}]

# A file that the run needs and does not find stops it, so that a missing level is never timed as empty.
proc require {path} {
    if {![file isfile $path]} {
        puts "flat: missing $path"
        exit 1
    }
    return $path
}

# The kit's cell libraries of a corner in three threshold voltages, by the release date of each group.
proc cell_libs {corner} {
    set libs {}
    foreach flavour {R L SL} {
        foreach {group date} {SEQ 220123 INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
            set pattern [file join $::lib_dir asap7sc7p5t_${group}_${flavour}VT_${corner}_nldm_${date}.lib*]
            set found [glob -nocomplain $pattern]
            lappend libs [require [expr {[llength $found] ? [lindex $found 0] : $pattern}]]
        }
    }
    return $libs
}

# PLACED TOP
# Until the top is routed, its netlist and the estimated parasitics of its own nets come from its placed
# database with the clock tree, in a session of their own. Signal wires take the platform's layer figures and
# clock wires M5, as in the top's own stages.
if {[info exists ::env(FLAT_ESTIMATE)]} {
    source [file join $platform_dir liberty_suppressions.tcl]
    foreach lib [cell_libs SS] {
        read_liberty $lib
    }
    foreach partition {rot_lane rot_buffer} {
        read_liberty [require [file join $build_dir [dict get $partition_builds $partition] final_views ${partition}_ss.lib]]
    }
    read_db [require $::env(FLAT_ESTIMATE)]
    source [file join $platform_dir setRC.tcl]
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement -spef_file [file join $out_dir top_placed.spef]
    write_verilog [file join $out_dir top_placed.v]
    write_def [file join $out_dir top_placed.def]
    exit 0
}

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set failures {}
set started [clock seconds]

# LEVELS
# A partition is read from the sign-off command's own export and extraction when these exist and were made from
# the routed layout that the flow holds now, else from the flow's routed netlist and SPEF.
proc level_files {level} {
    set flow_dir [file join $::build_dir $level]
    set signoff_dir [file join $::build_dir signoff_$level]
    set netlist [file join $signoff_dir layout final.v]
    set spef [file join $signoff_dir parasitics $::corner.spef]
    set def [file join $signoff_dir layout final.def]
    set flow_def [require [file join $flow_dir final.def]]
    if {[file isfile $netlist] && [file isfile $spef] && [file isfile $def] && [file size $def] == [file size $flow_def]} {
        set a [open $def]
        set b [open $flow_def]
        set same [expr {[read $a] eq [read $b]}]
        close $a
        close $b
        if {$same} {
            return [list $netlist $spef $flow_def "sign-off export and $::corner extraction"]
        }
    }
    return [list [require [file join $flow_dir final.v]] [require [file join $flow_dir final.spef]] $flow_def \
        "flow's routed netlist and SPEF"]
}

lassign [level_files [dict get $partition_builds rot_lane]] lane_netlist lane_spef lane_def lane_source
lassign [level_files [dict get $partition_builds rot_buffer]] buffer_netlist buffer_spef buffer_def buffer_source
set top_stage $::env(FLAT_TOP_STAGE)
set top_netlist [require $::env(FLAT_TOP_NETLIST)]
set top_spef [require $::env(FLAT_TOP_SPEF)]
set top_def [require $::env(FLAT_TOP_DEF)]
switch $top_stage {
    routed { set top_source "routed, final netlist and extracted parasitics" }
    cts { set top_source "placed with its clock tree, not routed; the top's own nets have parasitics estimated from placement" }
    default { error "top stage $top_stage" }
}

# LIBRARIES
# Cells at the corner of the session. The SRAMs have a typical view only, which stands for every corner.
source [file join $platform_dir liberty_suppressions.tcl]
foreach lib [cell_libs $corner] {
    read_liberty $lib
}
set sram_masters {sram_1r1w_128x64 fakeram_256x64}
read_liberty [require [file join $root_dir macros sram_1r1w_128x64 sram_1r1w_128x64.lib]]
read_liberty [require [file join $lib_dir fakeram_256x64.lib]]

# FLAT NETLIST
read_verilog $lane_netlist
read_verilog $buffer_netlist
read_verilog $top_netlist
link_design -hier rot_top

# PARASITICS
set lanes [lsort [lmap cell [get_cells -filter "ref_name == rot_lane" *] {get_full_name $cell}]]
set buffer [lmap cell [get_cells -filter "ref_name == rot_buffer" *] {get_full_name $cell}]
if {[llength $lanes] != 4 || [llength $buffer] != 1} {
    puts "flat: the top holds [llength $lanes] lanes and [llength $buffer] buffers, not 4 and 1"
    exit 1
}
foreach lane $lanes {
    read_spef -path $lane $lane_spef
}
read_spef -path $buffer $buffer_spef
read_spef $top_spef

# CONSTRAINTS
# The top's SDC of the mode, with the port budgets counted from the mean clock arrival of the built tree.
set clock_tree_built 1
read_sdc [require [file join $root_dir constraints $constraints_dir $mode.sdc]]
set_propagated_clock [all_clocks]

# The SRAMs keep the partitions' 10% derate on their typical view, on delays and on checks, at every corner.
foreach master $sram_masters {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$master]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$master]
    set_timing_derate -early -cell_check 1.10 [get_lib_cells */$master]
    set_timing_derate -late -cell_check 1.10 [get_lib_cells */$master]
}

# The SDC sets the output loads after the parasitics were read, and a load set later is timed wrongly until the
# top's SPEF is read again.
read_spef $top_spef

# Drivers without parasitics may only be SRAM outputs that drive nothing, full-adder carry outputs, which no
# level's own SPEF annotates either, and open outputs, such as those of the grade's spare cells. Any other shows a
# SPEF that does not belong to its netlist.
utl::redirectStringBegin
report_parasitic_annotation -report_unannotated
set annotation [utl::redirectStringEnd]
set unannotated 0
set stray {}
foreach line [split $annotation \n] {
    if {![regexp {^ (\S+)$} $line -> name]} {
        continue
    }
    incr unannotated
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 1} {
        set master [get_property [$pin instance] ref_name]
        if {$master in $sram_masters || ([string match FAx1_* $master] && [string match */CON $name])
                || [llength [get_nets -quiet -of_objects $pin]] == 0} {
            continue
        }
    }
    lappend stray $name
}
if {[llength $stray]} {
    lappend failures "[llength $stray] drivers without parasitics, first [lindex $stray 0]"
}

# REPORT
set report [open [file join $out_dir ${mode}_$corner.rpt] w]
set paths_file [file join $out_dir ${mode}_${corner}_paths.rpt]
close [open $paths_file w]
set period [get_property [get_clocks core_clk] period]
puts $report [format "Flat timing, mode %s, corner %s, core period %.0f ps" $mode $corner $period]
puts $report ""
puts $report "Top: $top_source ($top_netlist, $top_spef)"
puts $report "Lanes: $lane_source ($lane_netlist, $lane_spef)"
puts $report "Buffer: $buffer_source ($buffer_netlist, $buffer_spef)"
puts $report "Drivers without parasitics: $unannotated, of which [llength $stray] are neither unused SRAM outputs nor full-adder carries"

proc worst_end {side args} {
    lindex [find_timing_paths -path_delay $side {*}$args -sort_by_slack -group_path_count 1 -endpoint_path_count 1] 0
}

proc slack_of {end} {
    if {$end eq ""} {
        return ""
    }
    get_property $end slack
}

proc show {value} {
    if {$value eq ""} {
        return "none"
    }
    format %.1f $value
}

proc check {name value} {
    if {$value ne "" && $value < 0} {
        lappend ::failures $name
    }
}

proc port_pins {lane port} {
    get_pins -quiet [list $lane/$port "$lane/$port\[*\]"]
}

# LANE-BUFFER PORTS
# Every port of the bank pool, the bank write and the bank read, in each of the four placements. Hold at FF is
# the check that no single level sees, since each level closes hold against its own mean clock arrival.
set port_directions {
    alloc_req to_buffer free_valid to_buffer free_bank to_buffer
    bw_valid to_buffer bw_bank to_buffer bw_addr to_buffer bw_data to_buffer
    br_valid to_buffer br_bank to_buffer br_addr to_buffer br_rot to_buffer
    alloc_grant to_lane alloc_bank to_lane bd_valid to_lane bd_data to_lane
}
set ports_file [file join $out_dir ${mode}_${corner}_ports.rpt]
set ports [open $ports_file w]
puts $ports "Lane-buffer ports, mode $mode, corner $corner"
puts $ports [format "%-8s %-12s %-10s %10s %10s" lane port direction setup_ps hold_ps]
set worst {}
foreach lane $lanes {
    foreach {port direction} $port_directions {
        set pins [port_pins $lane $port]
        if {![llength $pins]} {
            puts "flat: no pin $lane/$port"
            exit 1
        }
        set setup [slack_of [worst_end max -through $pins]]
        set hold [slack_of [worst_end min -through $pins]]
        puts $ports [format "%-8s %-12s %-10s %10s %10s" $lane $port $direction [show $setup] [show $hold]]
        foreach {side value} [list setup $setup hold $hold] {
            if {$value eq ""} {
                lappend failures "$lane/$port has no $side path"
                continue
            }
            check "$lane/$port $side" $value
            set key [list $lane $direction $side]
            if {![dict exists $worst $key] || $value < [lindex [dict get $worst $key] 0]} {
                dict set worst $key [list $value $pins]
            }
        }
    }
}

close $ports

puts $report ""
puts $report "LANE-BUFFER PORTS, WORST PER LANE AND DIRECTION"
puts $report "Each port of the bank pool, write and read in [file tail $ports_file], worst paths in [file tail $paths_file]."
puts $report [format "%-8s %-10s %10s %10s" lane direction setup_ps hold_ps]
foreach lane $lanes {
    foreach direction {to_buffer to_lane} {
        set values {}
        foreach side {setup hold} {
            set key [list $lane $direction $side]
            if {[dict exists $worst $key]} {
                lassign [dict get $worst $key] value pins
                lappend values [show $value]
                set delay [expr {$side eq "setup" ? "max" : "min"}]
                report_checks -path_delay $delay -through $pins -digits 1 -fields {slew capacitance} >> $paths_file
            } else {
                lappend values none
            }
        }
        puts $report [format "%-8s %-10s %10s %10s" $lane $direction {*}$values]
        puts [format "flat %s %s: %s %s worst setup %s ps, hold %s ps" $mode $corner $lane $direction {*}$values]
    }
}

# FARTHEST BANK
# Distance in the top from a lane's br_addr[0] pin to the centre of each bank, from the placed or routed DEFs.
proc def_lines {path stop} {
    set lines {}
    set file [open $path]
    while {[gets $file line] >= 0} {
        lappend lines $line
        if {[string match "END $stop*" $line]} {
            break
        }
    }
    close $file
    return $lines
}

proc die_size {lines} {
    foreach line $lines {
        if {[regexp {^DIEAREA \( 0 0 \) \( ([0-9]+) ([0-9]+) \)} $line -> width height]} {
            return [list $width $height]
        }
    }
    error "no DIEAREA"
}

proc place_point {x y origin orient size} {
    lassign $origin ox oy
    lassign $size width height
    switch $orient {
        N { list [expr {$ox + $x}] [expr {$oy + $y}] }
        FN { list [expr {$ox + $width - $x}] [expr {$oy + $y}] }
        FS { list [expr {$ox + $x}] [expr {$oy + $height - $y}] }
        S { list [expr {$ox + $width - $x}] [expr {$oy + $height - $y}] }
        default { error "orientation $orient" }
    }
}

set top_lines [def_lines $top_def COMPONENTS]
set lane_lines [def_lines $lane_def PINS]
set buffer_lines [def_lines $buffer_def COMPONENTS]
set lane_size [die_size $lane_lines]
set buffer_size [die_size $buffer_lines]
set bank_lef [open [require [file join $platform_dir lef fakeram_256x64.lef]]]
regexp {SIZE ([0-9.]+) BY ([0-9.]+) ;} [read $bank_lef] -> bank_width bank_height
close $bank_lef
set bank_size [list [expr {round($bank_width * 1000)}] [expr {round($bank_height * 1000)}]]
set placements {}
foreach line $top_lines {
    if {[regexp {^\s*- (\S+) (rot_lane|rot_buffer) \+ (?:FIXED|PLACED) \( ([0-9]+) ([0-9]+) \) (\S+)} $line -> name master x y orient]} {
        dict set placements $name [list [list $x $y] $orient]
    }
}
set pin_index [lsearch -regexp $lane_lines {^\s*- br_addr\[0\] }]
regexp {FIXED \( ([0-9]+) ([0-9]+) \)} [join [lrange $lane_lines $pin_index $pin_index+4]] -> pin_x pin_y
set banks {}
foreach line $buffer_lines {
    if {[regexp {^\s*- g_bank\\\[([0-9]+)\\\]\.u_bank\.u_ram fakeram_256x64 \+ \S+ \( ([0-9]+) ([0-9]+) \) (\S+)} $line -> bank x y orient]} {
        lassign [dict get $placements $buffer] origin buffer_orient
        dict set banks $bank [place_point [expr {$x + [lindex $bank_size 0] / 2}] [expr {$y + [lindex $bank_size 1] / 2}] \
            $origin $buffer_orient $buffer_size]
    }
}
if {[dict size $banks] != 8} {
    puts "flat: found [dict size $banks] banks in $buffer_def, not 8"
    exit 1
}

# BANK READ PATH
# From the lane's request register to its data register through the farthest bank, one register stage at a
# time. Each stage is its worst late path between the registers of that stage, its delay counted from the launch
# clock at the first register's clock pin, and its cycles are the capture edge counted from the launch edge.
proc cells_named {cells text} {
    set found {}
    foreach cell $cells {
        if {[string first $text [get_full_name $cell]] >= 0} {
            lappend found $cell
        }
    }
    return $found
}

proc endpoint_cells {cells} {
    set pins [get_pins -quiet -of_objects $cells -filter "direction == output"]
    get_fanout -from $pins -endpoints_only -only_cells
}

# Early and late arrival of the rising core clock at a pin.
proc pin_arrival {pin} {
    with_output_to_variable text {report_arrival -digits 3 $pin}
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return ""
    }
    list $early $late
}

set clock_pins {}
foreach pin [all_registers -rise_clock core_clk -clock_pins] {
    dict set clock_pins [get_full_name [$pin instance]] $pin
}

proc stage_row {number name args} {
    set end [worst_end max {*}$args]
    if {$end eq ""} {
        lappend ::failures "$::read_lane stage $number has no path"
        return [list $number $name "" "" "" "" ""]
    }
    set start [get_property $end startpoint]
    set launch [lindex [pin_arrival [dict get $::clock_pins [get_full_name [$start instance]]]] 1]
    set arrival [get_property $end arrival]
    set required [get_property $end required]
    set slack [get_property $end slack]
    set edge [expr {[$end target_clk_time] * 1e12}]
    check "$::read_lane read stage $number setup" $slack
    list $number $name [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] \
        [expr {$arrival - $launch}] $slack [expr {round($edge / $::period)}]
}

puts $report ""
puts $report "BANK READ PATH"
foreach lane $lanes {
    set read_lane $lane
    lassign [dict get $placements $lane] origin orient
    set pin [place_point $pin_x $pin_y $origin $orient $lane_size]
    set far_bank ""
    set far_distance -1
    dict for {bank centre} $banks {
        set distance [expr {(abs([lindex $centre 0] - [lindex $pin 0]) + abs([lindex $centre 1] - [lindex $pin 1])) / 1000.0}]
        if {$distance > $far_distance} {
            set far_bank $bank
            set far_distance $distance
        }
    }

    set request_pins [concat {*}[lmap port {br_valid br_bank br_addr br_rot} {port_pins $lane $port}]]
    set data_pins [concat [port_pins $lane bd_valid] [port_pins $lane bd_data]]
    set port_registers [get_fanout -from $request_pins -endpoints_only -only_cells]
    set bank_registers {}
    foreach cell [cells_named [endpoint_cells $port_registers] "u_write_xbar.g_bank\[$far_bank\]."] {
        if {![string match ICG* [get_property $cell ref_name]]} {
            lappend bank_registers $cell
        }
    }
    set ram [cells_named [endpoint_cells $bank_registers] "g_bank\[$far_bank\].u_bank.u_ram"]
    set out_registers [cells_named [endpoint_cells $ram] "g_bank\[$far_bank\].u_bank.rdata"]
    set return_registers {}
    set lane_sources [lmap cell [get_fanin -to $data_pins -startpoints_only -only_cells] {get_full_name $cell}]
    foreach cell [endpoint_cells $out_registers] {
        if {[get_full_name $cell] in $lane_sources} {
            lappend return_registers $cell
        }
    }

    set rows {}
    lappend rows [stage_row 1 "lane request to port input" -through $request_pins -to $port_registers]
    lappend rows [stage_row 2 "port input to bank address" -from $port_registers -to $bank_registers]
    lappend rows [stage_row 3 "bank address to SRAM" -from $bank_registers -to $ram]
    lappend rows [stage_row 4 "SRAM to bank output" -from $ram -to $out_registers]
    lappend rows [stage_row 5 "bank output to lane return" -from $out_registers -to $return_registers]
    lappend rows [stage_row 6 "lane return to lane data" -from $return_registers -through $data_pins]

    puts $report [format "%s, bank %d at %.1f um from the lane's request pins" $lane $far_bank $far_distance]
    puts $report [format "  %-5s %-28s %-58s %-58s %8s %8s %6s" stage step from to delay_ps slack_ps cycles]
    set cycles 0
    foreach row $rows {
        lassign $row number name from to delay slack count
        puts $report [format "  %-5s %-28s %-58s %-58s %8s %8s %6s" $number $name $from $to [show $delay] [show $slack] $count]
        if {$count ne ""} {
            incr cycles $count
        }
    }
    if {$cycles != 6 || [llength $return_registers] == 0} {
        lappend failures "$lane read latency $cycles cycles"
    }
    set worst_stage [tcl::mathfunc::min {*}[lmap row $rows {expr {[lindex $row 5] eq "" ? -1e9 : [lindex $row 5]}}]]
    puts $report [format "  latency %d cycles (limit 8), worst stage slack %.1f ps" $cycles $worst_stage]
    puts [format "flat %s %s: %s read from bank %d, %d cycles, worst stage slack %.1f ps" $mode $corner $lane $far_bank \
        $cycles $worst_stage]
}

# CLOCK ARRIVALS
# Mean arrival of the rising core clock at the registers of each partition, the top's registers and the top's
# registers on the stream ports, midway between early and late. Macros and clock gates are left out.

set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tdest[*] m_axis_tready}]
set stream_outputs [get_ports {s_axis_tready s_axis_lane_ready[*] m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tdest[*]}]
set port_registers {}
foreach cell [concat [get_fanout -from $stream_inputs -endpoints_only -only_cells] \
        [get_fanin -to $stream_outputs -startpoints_only -only_cells]] {
    dict set port_registers [get_full_name $cell] 1
}

set sums {}
foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
    set cell [$pin instance]
    set master [get_property $cell ref_name]
    if {$master in $sram_masters || [string match ICG* $master]} {
        continue
    }
    set edges [pin_arrival $pin]
    if {$edges eq ""} {
        continue
    }
    set arrival [expr {([lindex $edges 0] + [lindex $edges 1]) / 2.0}]
    set name [get_full_name $cell]
    set group [lindex [split $name /] 0]
    if {$group ni [concat $lanes $buffer]} {
        set group top
    }
    set groups [list $group]
    if {[dict exists $port_registers $name]} {
        lappend groups top_ports
    }
    foreach group $groups {
        lassign {0 0.0} count total
        if {[dict exists $sums $group]} {
            lassign [dict get $sums $group] count total
        }
        dict set sums $group [list [incr count] [expr {$total + $arrival}]]
    }
}

puts $report ""
puts $report "CLOCK ARRIVALS"
puts $report [format "%-10s %10s %12s" group registers mean_ps]
set means {}
foreach group [concat $lanes $buffer top top_ports] {
    if {![dict exists $sums $group]} {
        puts "flat: no core_clk registers found in $group"
        exit 1
    }
    lassign [dict get $sums $group] count total
    dict set means $group [expr {$total / $count}]
    puts $report [format "%-10s %10d %12.1f" $group $count [dict get $means $group]]
}
set partition_means [lmap group [concat $lanes $buffer] {dict get $means $group}]
set partition_spread [expr {[tcl::mathfunc::max {*}$partition_means] - [tcl::mathfunc::min {*}$partition_means]}]
set all_spread [expr {[tcl::mathfunc::max {*}[dict values $means]] - [tcl::mathfunc::min {*}[dict values $means]]}]
puts $report [format "spread between partitions %.1f ps (limit 20), with the top's registers %.1f ps" \
    $partition_spread $all_spread]
if {$partition_spread > 20.0} {
    lappend failures [format "partition clock spread %.1f ps" $partition_spread]
}
puts [format "flat %s %s: arrivals %s, partition spread %.1f ps" $mode $corner \
    [join [lmap {group value} $means {format "%s %.1f" $group $value}] {, }] $partition_spread]

# WHOLE DESIGN
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set setup [expr {$setup * 1e12}]
set hold [expr {$hold * 1e12}]
check "worst setup" $setup
check "worst hold" $hold
report_checks -path_delay max -group_path_count 3 -digits 1 >> $paths_file
report_checks -path_delay min -group_path_count 3 -digits 1 >> $paths_file
puts $report ""
puts $report [format "Whole design: worst setup slack %.1f ps, worst hold slack %.1f ps" $setup $hold]
puts $report [format "Run time %d s" [expr {[clock seconds] - $started}]]
if {[llength $failures]} {
    puts $report "FAIL: [join $failures {; }]"
} else {
    puts $report "PASS"
}
close $report
puts [format "flat %s %s: whole design worst setup %.1f ps, hold %.1f ps, %s" $mode $corner $setup $hold \
    [expr {[llength $failures] ? "FAIL ([llength $failures]): [join [lrange $failures 0 5] {; }]" : "PASS"}]]
exit [expr {[llength $failures] > 0}]
