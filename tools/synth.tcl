set level [lindex $argv 0]
set out_dir [lindex $argv 1]
file mkdir $out_dir
set_thread_count $env(SYNTH_THREADS)

# LIBRARIES
# The standard cells come first, since the first library sets the units (ps, fF).
read_liberty {*}$env(SYNTH_CELL_LIBS)
read_liberty {*}$env(SYNTH_MACRO_LIBS)
set_dont_use $env(SYNTH_DONT_USE)
read_lef -tech $env(SYNTH_TECH_LEF)
read_lef {*}$env(SYNTH_CELL_LEFS) {*}$env(SYNTH_MACRO_LEFS)

# SOURCES
set blackboxes {}
foreach module $env(SYNTH_BLACKBOXES) {
    lappend blackboxes -blackbox $module
}
set rtl_dir [expr {[info exists env(SYNTH_RTL_DIR)] ? $env(SYNTH_RTL_DIR) : "rtl"}]
read_rtl -top $level -include $rtl_dir -library_dir $rtl_dir {*}$blackboxes $rtl_dir/$level.v
set_reset_inputs $env(SYNTH_RESETS)

# REGISTERS
# Registers stay as the RTL writes them, so that the sign-off checks on RTL and netlist pair them by name, and
# none holds its complement, so that equivalence checks name stored values.
set_register_policy keep
set_keep_registers

# A choice whose select is unknown from power-up is built as gates where the cells would otherwise lose a value
# that the RTL knows, so that four-state simulations of the netlist agree with the RTL after reset.
set_design_rules -same_polarity -needed_arms

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# Port budgets count from the mean clock arrival at the registers, so the tree's depth must not come off them.
set_clock_latency 0 [all_clocks]

# CLOCK GATES
# Every clock gate of the RTL stays, also one whose enable is constant.
set instances [delete_from_list [get_cells -hierarchical *] [all_registers -cells]]
set_dont_touch [get_cells -filter "ref_name == ICGx1_ASAP7_75t_R" $instances]

# SYNTHESIS
# Paths between registers get 5% beyond the layout's derates, as room for what placement loses.
set_layout_estimate -figures [list leak_price $env(SYNTH_LEAK_PRICE) derate 0.05]
synthesize -effort $env(SYNTH_EFFORT) -stages $out_dir/stages
write_netlist $out_dir/synth.v

# EQUIVALENCE INPUTS
# The stages guide the equivalence checker from the RTL to the netlist, against this reference of the RTL.
write_reference -findings $out_dir/reference.findings $out_dir/reference.v

# REPORTS
report_results > $out_dir/synth_results.rpt
report_cell_usage > $out_dir/synth_cell_usage.rpt
report_estimate > $out_dir/synth_estimate.rpt
report_checks -path_count 4 > $out_dir/synth_paths.rpt
write_register_record $out_dir/synth_registers.tsv

# CELL SUMMARY
# Cells are counted by threshold voltage from the kit's name suffixes (_L, _R, _SL). Macros and partitions count
# apart, and partitions, which have no view here, add no area.
set counts [dict create cells 0 registers 0 macros 0 partitions 0 lvt 0 rvt 0 slvt 0]
set area 0.0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {$master in $env(SYNTH_BLACKBOXES)} {
        dict incr counts partitions
        continue
    }
    set area [expr {$area + [get_property $cell area]}]
    if {[get_property $cell is_macro]} {
        dict incr counts macros
        continue
    }
    dict incr counts cells
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour]} {
        dict incr counts [dict get {L lvt R rvt SL slvt} $flavour]
    }
}
foreach register [all_registers -cells] {
    if {![get_property $register is_macro]} {
        dict incr counts registers
    }
}

set summary [open $out_dir/synth_cells.rpt w]
puts $summary "level $level"
dict for {name value} $counts {
    puts $summary "$name $value"
}
puts $summary [format "area_um2 %.1f" $area]
foreach flavour {lvt rvt slvt} {
    puts $summary [format "%s_pct %.1f" $flavour [expr {100.0 * [dict get $counts $flavour] / max(1, [dict get $counts cells])}]]
}
puts $summary [format "worst_slack_ps %.1f" [worst_slack -max]]
puts $summary [format "total_negative_slack_ps %.1f" [total_negative_slack -max]]
close $summary
