source [file join [file dirname [info script]] common.tcl]
open_stage place
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
# Congestion is reported, not refused, so that the overflow by layer can be read off a route that doesn't close.
utl::teeFileBegin [file join $report_dir groute.rpt]
global_route -allow_congestion -congestion_report_file [file join $report_dir congestion.rpt] -verbose
utl::teeFileEnd

save_stage groute
write_guides [file join $build_dir groute.guide]
write_def [file join $build_dir groute.def]
