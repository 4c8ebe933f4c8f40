# Writes the die, partitions, regions and cells of a DEF as boxes in database units, for the congestion picture.
source [file join [file dirname [file dirname [file normalize [info script]]]] flow common.tcl]
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(FLOW_DEF)

set block [ord::get_db_block]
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
