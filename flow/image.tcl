source [file join [file dirname [info script]] common.tcl]

set stage $::env(FLOW_STAGE)
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def [file join $build_dir $stage.def]

set picture [file join $build_dir images $stage.png]
if {[info exists ::env(FLOW_PICTURE_NAME)]} {
    set picture [file join $build_dir images $::env(FLOW_PICTURE_NAME).png]
}
set congestion [info exists ::env(FLOW_CONGESTION)]
if {$congestion} {
    # The router's own congestion grid can't be read here, so this session routes the same placement again, with
    # the same layers and adjustments, to fill the heat map. The router's figures stay in reports/groute.rpt.
    set_routing_layers -signal $signal_layers -clock $clock_layers
    foreach {layer adjustment} $layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -allow_congestion -verbose
    set picture [file join $build_dir images ${stage}_congestion.png]
}
file mkdir [file dirname $picture]

# Display controls work only inside the viewer, which runs this procedure and closes.
proc draw {} {
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    if {$::congestion} {
        gui::set_display_controls "Shape Types/Routing/*" visible false
        gui::set_display_controls "Heat Maps/Routing Congestion" visible true
        gui::set_heatmap Routing ShowLegend 1
    }
    if {[info exists ::env(FLOW_HIGHLIGHT)]} {
        gui::set_display_controls "Shape Types/Routing/*" visible false
        gui::set_display_controls "Nets/*" visible false
        gui::set_display_controls "Instances/StdCells/*" visible false
        foreach pattern $::env(FLOW_HIGHLIGHT) {
            select -type Inst -name $pattern -highlight 0
        }
    }
    if {[info exists ::env(FLOW_AREA)]} {
        save_image -area $::env(FLOW_AREA) -width 2400 $::picture
    } else {
        save_image -width 2400 $::picture
    }
}
gui::show draw false
