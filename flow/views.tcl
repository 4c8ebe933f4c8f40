source [file join [file dirname [info script]] common.tcl]

set stage $::env(FLOW_STAGE)
set view $::env(FLOW_VIEW)
set view_dir [file join $build_dir views]
file mkdir $view_dir

if {$view eq "lef"} {
    # ABSTRACT
    write_abstract $stage [file join $view_dir $design.lef]
} else {
    # TIMING VIEW
    # One corner a session, since with several corners loaded the fast view takes the slow clock-to-output.
    # The cells' Liberty of the corner, and the macros' only view, at every corner.
    set corner [dict get {ss SS tt TT ff FF} $view]
    source [file join $platform_dir liberty_suppressions.tcl]
    foreach lib [concat [corner_libs $corner] $macro_libs] {
        read_liberty $lib
    }
    read_db [file join $build_dir $stage.odb]
    read_sdc [file join $root_dir constraints $level views.sdc]
    source [file join $platform_dir setRC.tcl]
    estimate_parasitics -placement
    write_timing_model -library_name ${design}_$view -cell_name $design [file join $view_dir ${design}_$view.lib]
}
