# SPARE ISLANDS
# Each island holds the spare mix and its own two tie cells, in two rows around its point of the level's grid.
# Inputs of NAND and OAI gates are tied high and all others low, so that every output rests at a known level.
# The spare flops are clock sinks of their region's clock and stay off the scan chains until an ECO needs them.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spare_flavour ASAP7_75t_R
set spare_mix {NAND2x1 NAND2x1 NOR2x1 NOR2x1 AOI22x1 OAI22x1 XOR2x1 INVx2 INVx2 BUFx4f BUFx2 SDFHx1 SDFHx1}
set spare_flops {SDFHx1}
set spare_gate ICGx1
set spare_gate_every 4
set spare_row_width 3.8
set spare_high_pins {NAND2x1 {A B} OAI22x1 {A1 A2 B1 B2}}
if {![info exists spare_region_clocks]} {
    set spare_region_clocks {}
}

proc spare_region_group {x y} {
    foreach group [$::block getGroups] {
        set region [$group getRegion]
        if {$region eq "NULL"} {
            continue
        }
        foreach box [$region getBoundaries] {
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                return $group
            }
        }
    }
    return NULL
}

set island_number 0
foreach point $spare_islands {
    set island spare_[format %02d $island_number]
    lassign [lmap value $point {expr {round($value * $dbu)}}] x y
    set group [spare_region_group $x $y]
    set clock $spare_clock
    if {$group ne "NULL" && [dict exists $spare_region_clocks [$group getName]]} {
        set clock [dict get $spare_region_clocks [$group getName]]
    }

    # TIE CELLS
    set members {}
    set ties {}
    foreach {level master pin} {high TIEHIx1 H low TIELOx1 L} {
        set inst [odb::dbInst_create $block [$db findMaster ${master}_$spare_flavour] ${island}_tie_$level]
        set net [odb::dbNet_create $block ${island}_$level]
        [$inst findITerm $pin] connect $net
        dict set ties $level $net
        lappend members $inst
    }

    # SPARES
    set kinds $spare_mix
    if {$island_number % $spare_gate_every == 0} {
        lappend kinds $spare_gate
    }
    set numbers {}
    foreach kind $kinds {
        dict incr numbers $kind
        set name ${island}_[string tolower $kind]_[expr {[dict get $numbers $kind] - 1}]
        set inst [odb::dbInst_create $block [$db findMaster ${kind}_$spare_flavour] $name]
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {![$iterm isInputSignal]} {
                continue
            } elseif {$kind in $spare_flops && $pin eq "CLK"} {
                $iterm connect [port_net $clock]
            } elseif {[dict exists $spare_high_pins $kind] && $pin in [dict get $spare_high_pins $kind]} {
                $iterm connect [dict get $ties high]
            } else {
                $iterm connect [dict get $ties low]
            }
        }
        lappend members $inst
    }

    # PLACEMENT
    # Two rows centred on the point. The legalizer moves them onto sites, within the region's group where the
    # point lies in an exclusive region.
    set row_width [expr {round($spare_row_width * $dbu)}]
    set row_pitch [expr {round($row_height * $dbu)}]
    set left [expr {$x - $row_width / 2}]
    set cursor $left
    set row_y [expr {$y - $row_pitch}]
    foreach inst $members {
        set width [[$inst getMaster] getWidth]
        if {$cursor + $width > $left + $row_width} {
            set cursor $left
            incr row_y $row_pitch
        }
        $inst setLocation $cursor $row_y
        $inst setPlacementStatus PLACED
        incr cursor $width
        if {$group ne "NULL"} {
            $group addInst $inst
        }
        if {[[$inst getMaster] getName] ni [lmap kind $spare_flops {string cat ${kind}_$spare_flavour}]} {
            $inst setDoNotTouch 1
        }
        lappend spare_cells $inst
    }
    dict for {level net} $ties {
        $net setDoNotTouch 1
    }
    incr island_number
}
puts "spares: $island_number islands, [llength $spare_cells] cells"
