source [file join [file dirname [file dirname [file normalize [info script]]]] common.tcl]
source [file join $flow_dir rot_top backend.tcl]
open_corners cts
set block [ord::get_db_block]
set partitions [concat [find_macros rot_lane *] [find_macros rot_buffer *]]

# STAGE CHECKS
# The balance of the partitions' clocks follows this stage and moves the registers' arrivals, and the hold repair
# after it is what the top is judged by. The router's own checks at the end of this stage may therefore leave hold
# out, as the settings of the stage name them.
if {[info exists ::env(FLOW_STAGE_CHECKS)] && $::env(FLOW_STAGE_CHECKS) ne ""} {
    source $::env(FLOW_STAGE_CHECKS)
}

foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# SOUTH CHANNEL TRIAL
if {[info exists south_channel_route_steps]} {
    source [file join $flow_dir rot_top south_channel.tcl]
    foreach step $south_channel_route_steps {
        $step
    }
}

# GLOBAL ROUTE
# A few gcell edges may stay over their reduced capacity, which the detailed router still has tracks for. The
# overflow is reported by layer. The incremental route of the repair writes its own map over the first one, which
# is kept beside it.
utl::teeFileBegin [file join $report_dir route_global.rpt]
global_route -allow_congestion -congestion_report_file [file join $report_dir route_congestion.rpt] -verbose
utl::teeFileEnd
file copy -force [file join $report_dir route_congestion.rpt] [file join $report_dir route_congestion_first.rpt]
estimate_parasitics -global_routing
report_corners route_global

# REPAIR
repair_on_global_routes
report_clock_arrivals route_global
report_corners route_repair

# A trial is judged at global route, so it ends here.
if {[info exists south_channel_steps]} {
    save_stage route_repair
    exit
}

# DETAILED ROUTE
route_signal_layers route_drc.rpt

# FILL
filler_placement $fill_cells
check_placement -verbose
global_connect

# The database is written ahead of extraction, which drops the router's patches. The extracted wires serve the
# balance of the partitions' clocks in the next stage.
save_stage route
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef [file join $build_dir route.spef]
read_corner_spef [file join $build_dir route.spef]
report_clock_arrivals route
report_corners route
