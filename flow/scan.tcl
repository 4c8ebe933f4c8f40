source [file join [file dirname [info script]] common.tcl]
open_stage pdn

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# SCAN FLOPS
# A flop is replaced by its scan twin of the same drive and threshold voltage, under the same name, with D, CLK
# and QN on the same nets, SE on scan_en and in the same placement group. SI stays open until the chains are
# stitched after placement.
set swapped 0
set refused {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(S?DF[A-Z]+x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> cell flavour]} {
        continue
    }
    if {[string match SDF* $cell]} {
        continue
    }
    if {![dict exists $scan_twins $cell]} {
        lappend refused "[$inst getName] ($master_name)"
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $cell]_$flavour] $name]
    if {$group ne "NULL"} {
        $group addInst $scan_flop
    }
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
if {[llength $refused]} {
    error "[llength $refused] flops have no scan twin, such as [lrange $refused 0 4]"
}
puts "scan: $swapped flops swapped for scan flops"

# SCAN OUTPUTS
# The netlist holds the scan outputs low through a tie and buffers. That logic is removed, so that the chains can
# drive the ports once they are stitched.
proc remove_constant_driver {net} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal]} {
            error "[$net getName] also drives [$inst getName]"
        }
        if {![regexp {^(TIE|BUF|HB|INV)} [[$inst getMaster] getName]]} {
            error "[$net getName] is driven by logic ([[$inst getMaster] getName])"
        }
        set inputs {}
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend inputs [$input getNet]
            }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs {
            set loads [lmap load [$input getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
            if {[llength $loads] == 0 && [llength [$input getBTerms]] == 0} {
                remove_constant_driver $input
                odb::dbNet_destroy $input
            }
        }
    }
}

# A scan output that a partition drives belongs to the partition's chains and stays.
proc driven_by_partition {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
            return 1
        }
    }
    return 0
}

foreach bterm [$block getBTerms] {
    if {[string match {scan_out\[*} [$bterm getName]] && [$bterm getNet] ne "NULL"
            && ![driven_by_partition [$bterm getNet]]} {
        remove_constant_driver [$bterm getNet]
    }
}

global_connect
save_stage scan
