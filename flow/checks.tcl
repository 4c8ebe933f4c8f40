source [file join [file dirname [info script]] common.tcl]

set stage $::env(FLOW_STAGE)
open_stage $stage
set block [ord::get_db_block]
set failures {}

proc judge {name passed detail} {
    puts [format "check %-12s %s  %s" $name [expr {$passed ? "PASS" : "FAIL"}] $detail]
    if {!$passed} {
        lappend ::failures $name
    }
}

# CONSTRAINTS
# A constraint that matches nothing is only a warning of the timer, so every warning while reading the SDC fails.
set warnings [regexp -all -inline -line {^.*WARNING.*$} $sdc_messages]
judge sdc [expr {[llength $warnings] == 0}] "[llength $warnings] warnings reading [file tail $sdc_file]"
foreach warning $warnings {
    puts "  $warning"
}

estimate_parasitics -placement
judge constrained [check_setup -verbose] "check_setup: unconstrained endpoints, clocks, port delays, loops"

# MACROS
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set faults {}
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {![$inst isFixed]} {
        lappend faults "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "$name is outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        lappend faults "$name is off the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend faults "$name overlaps [$other getName]"
        }
    }
}
judge macros [expr {[llength $macros] > 0 && [llength $faults] == 0}] "[llength $macros] macros [join $faults {, }]"
set failed [catch {check_placement -verbose} message]
judge placement [expr {!$failed}] "check_placement [expr {$failed ? $message : {}}]"

# SUPPLIES
set unconnected {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend unconnected [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
}
judge supply_pins [expr {[llength $unconnected] == 0}] "[llength $unconnected] unconnected [lrange $unconnected 0 4]"
foreach net {VDD VSS} {
    set failed [catch {check_power_grid -net $net} message]
    judge grid_$net [expr {!$failed}] "check_power_grid [expr {$failed ? $message : {}}]"
}

if {[llength $failures]} {
    error "failed checks: $failures"
}
