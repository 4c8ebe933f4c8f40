source [file join [file dirname [file dirname [file normalize [info script]]]] common.tcl]
source [file join $flow_dir rot_top backend.tcl]
open_corners place
set db [ord::get_db]
set block [ord::get_db_block]

# PARTITION CLOCK PINS
# The tree builder would put the partitions on a macro tree of its own, apart from the registers. Their clock
# pins are taken off the clock before the tree is built and fed by branches of their own after it.
set partitions [find_macros rot_lane *]
lappend partitions {*}[find_macros rot_buffer *]
foreach inst $partitions {
    [$inst findITerm $macro_clock_pin] disconnect
}

# CLOCK TREE
# Options of the router's own tree builder come from the make file.
set tree_options [expr {[info exists ::env(FLOW_TREE_OPTIONS)] ? $::env(FLOW_TREE_OPTIONS) : {}}]
clock_tree_synthesis -buf_list $tree_buffers -root_buf $tree_root_buffer \
    -sink_clustering_enable -sink_clustering_size $tree_cluster_size \
    -sink_clustering_max_diameter $tree_cluster_diameter -balance_levels -repair_clock_nets {*}$tree_options

# PARTITION BRANCHES
# Each partition gets a branch from the clock port: a driver beside the port and a buffer beside the partition's
# clock pin, so that no branch loads another.
set port_net [[$block findBTerm core_clk] getNet]
lassign [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox] port_box
set port_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [$port_box yMax]

proc place_buffer {master_name name x y} {
    set master [$::db findMaster $master_name]
    set inst [odb::dbInst_create $::block $master $name]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc net_named {name} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType CLOCK
    return $net
}

set branch_ends {}
foreach inst $partitions {
    set name [$inst getName]
    set pin [$inst findITerm $macro_clock_pin]
    lassign [$pin getAvgXY] found pin_x pin_y
    set driver [place_buffer $partition_clock_buffer ${name}_clock_driver $port_x $port_y]
    set end [place_buffer $partition_clock_buffer ${name}_clock_end $pin_x $pin_y]
    set trunk [net_named ${name}_clock_trunk]
    set leaf [net_named ${name}_clock]
    [$driver findITerm A] connect $port_net
    [$driver findITerm Y] connect $trunk
    [$end findITerm A] connect $trunk
    [$end findITerm Y] connect $leaf
    $pin connect $leaf
    dict set branch_ends $name $end
}

# PORT REGISTER BRANCHES
# Where the level asks for them, the registers on each group of stream ports leave the tree for a branch like a
# partition's, so that the balance below can hold their mean arrival to the top's at both corners. The branch
# ends in a hub at the group's centre, which feeds a leaf driver for every few registers along the edge.
# The mean location of registers given as instance, y and x, in whole database units.
proc centre {registers} {
    set sum_x 0
    set sum_y 0
    foreach register $registers {
        lassign $register inst y x
        incr sum_x $x
        incr sum_y $y
    }
    list [expr {$sum_x / [llength $registers]}] [expr {$sum_y / [llength $registers]}]
}

foreach {group ports} [expr {[info exists port_branch_groups] ? $port_branch_groups : {}}] {
    lassign $ports input_patterns output_patterns
    set registers {}
    foreach pin [registers_on_ports [get_ports -quiet $input_patterns] [get_ports -quiet $output_patterns]] {
        set inst [$block findInst [get_full_name [$pin instance]]]
        lassign [$inst getLocation] x y
        lappend registers [list $inst $y $x]
    }
    if {[llength $registers] == 0} {
        error "no registers on the ports of $group"
    }
    set registers [lsort -integer -index 1 $registers]
    set driver [place_buffer $partition_clock_buffer ${group}_clock_driver $port_x $port_y]
    set hub [place_buffer $partition_clock_buffer ${group}_clock_end {*}[centre $registers]]
    set trunk [net_named ${group}_clock_trunk]
    set hub_net [net_named ${group}_clock]
    [$driver findITerm A] connect $port_net
    [$driver findITerm Y] connect $trunk
    [$hub findITerm A] connect $trunk
    [$hub findITerm Y] connect $hub_net
    set leaf_index 0
    for {set first 0} {$first < [llength $registers]} {incr first $port_branch_cluster} {
        set cluster [lrange $registers $first [expr {$first + $port_branch_cluster - 1}]]
        set leaf_driver [place_buffer $port_branch_leaf_buffer ${group}_clock_leaf_driver_$leaf_index \
            {*}[centre $cluster]]
        set leaf [net_named ${group}_clock_leaf_$leaf_index]
        [$leaf_driver findITerm A] connect $hub_net
        [$leaf_driver findITerm Y] connect $leaf
        foreach register $cluster {
            set clock_pin [[lindex $register 0] findITerm CLK]
            $clock_pin disconnect
            $clock_pin connect $leaf
        }
        incr leaf_index
    }
    dict set branch_ends $group $hub
    puts "tree: [llength $registers] registers on the $group stream ports moved to a branch with $leaf_index leaf drivers"
}
detailed_placement
global_connect

# PORT BUDGETS
# With the tree built, the SDC is read again, so that its port delays count from the mean clock arrival.
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_arrivals tree

# BALANCE
# A partition's registers must see the clock within the skew limit of the top's registers at both corners. A
# partition that is early gets delay buffers ahead of its pin, one at a time, until it lies within half a buffer's
# delay of the top. Only where a partition is later than that does the top's own tree get them at its root, since
# every ps of insertion that the branches don't share costs setup and hold under the derates.
proc add_delay {net_iterm name} {
    # Puts a delay buffer right before the given input pin, on the net that feeds it.
    set net [$net_iterm getNet]
    lassign [$net_iterm getAvgXY] found x y
    set buffer [place_buffer $::delay_buffer $name $x $y]
    set out [net_named ${name}_out]
    $net_iterm disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    $net_iterm connect $out
}

set tree_root_pins [lmap iterm [$port_net getITerms] {
    expr {[string match *_clock_driver [[$iterm getInst] getName]] ? [continue] : $iterm}
}]
set delay_index 0
set step 20.0
for {set round 0} {$round < $balance_rounds} {incr round} {
    estimate_parasitics -placement
    set arrivals [dict get [clock_arrivals] slow]
    set top [reference_arrival $arrivals]
    set partition_arrivals [dict remove $arrivals top ports]
    set latest [tcl::mathfunc::max {*}[dict values $partition_arrivals]]
    if {$latest - $top > max($balance_tolerance, $step / 2)} {
        foreach iterm $tree_root_pins {
            add_delay $iterm tree_delay_$delay_index
            incr delay_index
        }
        detailed_placement
        continue
    }

    # The earliest partition takes one more buffer unless that would overshoot by more than it now lags.
    set earliest_name [lindex [lsort -real -stride 2 -index 1 $partition_arrivals] 0]
    set gap [expr {$top - [dict get $partition_arrivals $earliest_name]}]
    if {$gap <= max($balance_tolerance, $step / 2)} {
        break
    }
    set end [dict get $branch_ends $earliest_name]
    add_delay [$end findITerm A] ${earliest_name}_clock_delay_$delay_index
    incr delay_index
    detailed_placement
    estimate_parasitics -placement
    set moved [expr {[dict get [clock_arrivals] slow $earliest_name] + $gap - $top}]
    if {$moved > 0} {
        set step $moved
    }
}
global_connect
estimate_parasitics -placement
set arrivals [report_clock_arrivals balanced]

# The branches and delay buffers keep their cells and wires through repair.
foreach inst [$block getInsts] {
    if {[regexp {_clock_(driver|end|delay_[0-9]+|leaf_driver_[0-9]+)$|^tree_delay_} [$inst getName]]} {
        $inst setDoNotTouch 1
        [[$inst findITerm Y] getNet] setDoNotTouch 1
    }
}

# REPAIR
# Setup and hold at both corners, with the scan enable free, so that shift paths get hold repair too.
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
legalize_placement

estimate_parasitics -placement
report_clock_arrivals cts
report_corners cts
report_design_area
save_stage cts
write_def [file join $build_dir cts.def]
