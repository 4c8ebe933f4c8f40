source [file join [file dirname [file dirname [file normalize [info script]]]] common.tcl]

# ROUTED ABSTRACT
# The routed partition is closed to the top's wires as in the abstract that the top was placed with.
set view_dir [file join $build_dir final_views]
file mkdir $view_dir
write_abstract final [file join $view_dir $design.lef]
