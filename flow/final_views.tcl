source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir backend.tcl]

# TIMING VIEW
# One corner a session, since with several corners loaded every view takes the slow clock-to-output. The view is
# written from the routed partition with its extracted wires and built tree, against the SDC without the
# environment's drivers, which the parent counts itself.
set view $::env(FLOW_VIEW)
set corner [dict get {ss SS tt TT ff FF} $view]
source [file join $platform_dir liberty_suppressions.tcl]
foreach lib [concat [corner_libs $corner] $macro_libs] {
    read_liberty $lib
}
read_db [file join $build_dir final.odb]
read_spef [file join $build_dir final.spef]
set ::clock_tree_built 1
read_sdc [file join $root_dir constraints $level views.sdc]
set_propagated_clock [all_clocks]

set view_dir [file join $build_dir final_views]
file mkdir $view_dir
write_timing_model -library_name ${design}_$view -cell_name $design [file join $view_dir ${design}_$view.lib]
report_clock_latency -digits 1
puts [format "view %s: mean register clock arrival %.1f ps" $view [mean_clock_arrival core_clk]]
