source [file join [file dirname [info script]] common.tcl]

# Setup at SS on the placed design, under ideal clocks, with wire estimates from placement.
set stage $::env(FLOW_STAGE)
open_stage $stage
if {$stage eq "groute"} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
    read_guides [file join $build_dir groute.guide]
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

set report [file join $report_dir timing_$stage.rpt]
set worst [expr {[sta::worst_slack_cmd max] * 1e12}]
set wns [expr {min(0.0, $worst)}]
set tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
set summary [open $report w]
puts $summary [format "wns_ps %.1f" $wns]
puts $summary [format "tns_ps %.1f" $tns]
puts $summary [format "worst_slack_ps %.1f" $worst]
close $summary
# Paths are grouped by kind for the report alone, so that the scan enable and the ports don't hide the worst
# paths between registers.
group_path -name scan_enable -from [get_ports scan_en]
group_path -name inputs -from [delete_from_list [all_inputs] [get_ports {clk scan_en}]]
group_path -name outputs -to [all_outputs]
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew capacitance fanout input_pin net} -digits 1 >> $report
report_checks -path_delay max -group_path_count 200 -format end >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts [format "timing %s: wns %.1f ps, tns %.1f ps, worst slack %.1f ps" $stage $wns $tns $worst]
