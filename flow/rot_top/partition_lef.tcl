source [file join [file dirname [file dirname [file normalize [info script]]]] common.tcl]

# ROUTED ABSTRACT
# Every routing layer up to the partition's top layer is closed over the whole outline, as in the abstract that
# the top was placed with, so that the top routes over the partition only above that layer.
read_db [file join $build_dir final.odb]
set block [ord::get_db_block]
set die [$block getDieArea]
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top_level} {
        odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
    }
}
set view_dir [file join $build_dir final_views]
file mkdir $view_dir
write_abstract_lef -bloat_occupied_layers [file join $view_dir $level.lef]
