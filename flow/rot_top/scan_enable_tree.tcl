set db [ord::get_db]
set block [ord::get_db_block]

# LOADS
# Buffers that the placer put on scan_en are removed, and their loads gathered.
proc scan_enable_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {![$master isBlock] && [string match BUF* [$master getName]]} {
            set out_net [[$inst findITerm Y] getNet]
            lappend loads {*}[scan_enable_loads $out_net]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $out_net
        } else {
            lappend loads $iterm
        }
    }
    return $loads
}

set root_net [[$block findBTerm scan_en] getNet]
set loads [scan_enable_loads $root_net]
foreach iterm $loads {
    $iterm disconnect
}

# CLUSTERS
# Loads are halved across the wider side of their box until a cluster has few enough loads in a small enough span.
proc split_cluster {points max_loads max_span} {
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $points] <= $max_loads && [ord::dbu_to_microns [expr {$width + $height}]] <= $max_span} {
        return [list $points]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
    set half [expr {[llength $sorted] / 2}]
    concat [split_cluster [lrange $sorted 0 [expr {$half - 1}]] $max_loads $max_span] \
        [split_cluster [lrange $sorted $half end] $max_loads $max_span]
}

proc tree_buffer {master_name name points} {
    set master [$::db findMaster $master_name]
    set x [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points]))}]
    set inst [odb::dbInst_create $::block $master $name]
    set net [odb::dbNet_create $::block ${name}_out]
    [$inst findITerm Y] connect $net
    foreach point $points {
        [lindex $point 2] connect $net
    }
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    list $x $y [$inst findITerm A]
}

# TREE
# Each level clusters the inputs of the level below, the last one again until it has few enough clusters, and one
# root buffer takes the rest from the port.
set points [lmap iterm $loads {
    lassign [$iterm getAvgXY] found x y
    list $x $y $iterm
}]
set level 0
set counts {}
set last_level [expr {[llength $scan_enable_levels] - 1}]
while {$level <= $last_level || [llength $points] > $max_loads} {
    lassign [lindex $scan_enable_levels [expr {min($level, $last_level)}]] master max_loads max_span
    set clusters [split_cluster $points $max_loads $max_span]
    set points {}
    set index 0
    foreach cluster $clusters {
        lappend points [tree_buffer $master scan_en_tree_${level}_$index $cluster]
        incr index
    }
    lappend counts $index
    incr level
}
set root [tree_buffer $scan_enable_root_buffer scan_en_tree_root $points]
[lindex $root 2] connect $root_net
foreach inst [$block getInsts] {
    if {[string match scan_en_tree_* [$inst getName]]} {
        $inst setDoNotTouch 1
        [[$inst findITerm Y] getNet] setDoNotTouch 1
    }
}
puts "scan enable tree: [llength $loads] loads, buffers by level from the leaves [join $counts {, }] and a root"
