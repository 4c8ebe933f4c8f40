source [file join [file dirname [info script]] common.tcl]
open_stage scan
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# SCAN CHAINS
source [file join $flow_dir scan_chains.tcl]

# REPAIR
# Every port gets a buffer of its own, and scan_en, which reaches every flop, gets its tree here.
repair_placed_design

# SPARE CELLS
# A speed grade's level places its spare islands after repair, so that tie fanout repair leaves their tie cells
# alone. They are legalized with the rest and then fixed (FIRM in the database, FIXED in DEF).
set spare_cells {}
if {[info exists spare_islands]} {
    source [file join $flow_dir spares.tcl]
}

# DETAILED PLACEMENT
legalize_placement
foreach inst $spare_cells {
    $inst setPlacementStatus FIRM
}

save_stage place
write_def [file join $build_dir place.def]
report_design_area
