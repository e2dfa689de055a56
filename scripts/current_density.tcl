# write the supply shapes of each net in CURRENT_NETS, for current_density.py
read_db $::env(CURRENT_ODB)
set block [ord::get_db_block]
set out [open $::env(CURRENT_SHAPES) w]
puts $out "U\t[$block getDbUnitsPerMicron]"

foreach name $::env(CURRENT_NETS) {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        puts stderr "no net $name"
        exit 1
    }
    if {[$net getWire] ne "NULL"} {
        puts stderr "net $name has signal routing, which the check does not model"
        exit 1
    }

    # special wires and vias
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                puts $out "W\t$name\t[[$box getTechLayer] getName]\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]\twire:[$box getWireShapeType]"
                continue
            }
            set via [$box getBlockVia]
            if {$via eq "NULL"} {
                set via [$box getTechVia]
            }
            lassign [$box getViaXY] x y
            set cuts {}
            set metals {}
            foreach shape [$via getBoxes] {
                set layer [$shape getTechLayer]
                set rect [list [expr {[$shape xMin] + $x}] [expr {[$shape yMin] + $y}] \
                              [expr {[$shape xMax] + $x}] [expr {[$shape yMax] + $y}]]
                if {[$layer getType] eq "CUT"} {
                    lappend cuts [$layer getName] {*}$rect
                } else {
                    lappend metals [$layer getRoutingLevel] [$layer getName] {*}$rect
                }
            }
            puts $out "V\t$name\t[$via getName]\t[join $metals { }]\t[join $cuts { }]"
        }
    }

    # block pins, which sign-off's IR analysis turns into wires
    foreach port [$net getBTerms] {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                puts $out "W\t$name\t[[$box getTechLayer] getName]\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]\tpin:[$port getName]"
            }
        }
    }

    # instance pins, in the block's coordinates
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        set source "instance:[$master getType]:[$master getName]"
        foreach shape [$iterm getGeometries] {
            lassign $shape layer rect
            if {[$layer getType] ne "ROUTING"} continue
            puts $out "W\t$name\t[$layer getName]\t[$rect xMin]\t[$rect yMin]\t[$rect xMax]\t[$rect yMax]\t$source"
        }
    }
}
close $out
