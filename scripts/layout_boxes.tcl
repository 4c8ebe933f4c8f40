# Writes the die, partitions, regions and cells of a DEF as boxes in database units, for the congestion picture.
source [file join [file dirname [file normalize [info script]]] read_layout.tcl]
set out [open $::env(FLOW_BOXES) w]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set master [$inst getMaster]
    if {[$master isBlock]} {
        puts $out "macro [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    } elseif {![regexp {^(TAP|FILL|DECAP)} [$master getName]]} {
        puts $out "cell [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        puts $out "region [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
}
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
close $out
