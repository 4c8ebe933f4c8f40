source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir backend.tcl]
open_corners cts
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
utl::teeFileBegin [file join $report_dir route_global.rpt]
global_route -congestion_report_file [file join $report_dir route_congestion.rpt] -verbose
utl::teeFileEnd
estimate_parasitics -global_routing
report_corners route_global

# REPAIR
# Wires of the global routes replace the estimates of placement. Moved and new cells get new routes.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing
report_corners route_repair

# ANTENNAS
set antennas [check_antennas -report_file [file join $report_dir antennas_global.rpt]]
if {$antennas} {
    repair_antennas -ratio_margin 30
    check_placement -verbose
}

# DETAILED ROUTE
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc [file join $report_dir route_drc.rpt] -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -verbose 1
set antennas [check_antennas -report_file [file join $report_dir antennas.rpt]]
puts "route: $antennas antenna violations"

# FILL
# Every gap in the rows is filled, which keeps the wells and implants continuous. Fillers carry no metal but
# the rails, so they go in after routing.
filler_placement $fill_cells
check_placement -verbose
global_connect

# The database and the DEF are written ahead of extraction, which drops the router's patches.
save_stage final
write_def [file join $build_dir final.def]
write_verilog [file join $build_dir final.v]
write_verilog -include_pwr_gnd [file join $build_dir final_pg.v]

# TIMING
# One set of extraction rules serves both corners.
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef [file join $build_dir final.spef]
read_spef [file join $build_dir final.spef]
report_corners final
report_design_area
