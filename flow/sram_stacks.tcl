# SRAM supply stacks off the read data side

# Take the supply stacks off the part of each SRAM over its read data pins.
# The read data of both rows leaves the SRAMs at the die edge and runs east
# and west beside it, across the SRAMs next to the centre, on M6. Each stack
# to an M9 strap puts a pad on M6 at every supply stripe that it meets, so
# that the gcells under the straps keep 5 tracks. The SRAMs keep their
# stacks over the write data and address pins.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set span [expr {round($::env(SRAM_STACK_FREE_UM) * $dbu)}]

# Find the read data side of each SRAM
# The read data pins lie along the master's bottom edge, which R180 (S)
# and MX (FS) turn to the top. With SRAM_STACK_FREE_NEAR_UM set, only the
# SRAMs whose nearer side lies within that distance of the die's middle
# lose their stacks, since the read path to the centre crosses the SRAMs
# beside it; the others keep them all.
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set near ""
if {[info exists ::env(SRAM_STACK_FREE_NEAR_UM)] && $::env(SRAM_STACK_FREE_NEAR_UM) ne ""} {
    set near [expr {round($::env(SRAM_STACK_FREE_NEAR_UM) * $dbu)}]
}
set free {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER)} {
        continue
    }
    set box [$inst getBBox]
    if {$near ne ""} {
        set gap [expr {max([$box xMin] - $middle, $middle - [$box xMax], 0)}]
        if {$gap > $near} {
            continue
        }
    }
    if {[$inst getOrient] in {R180 MX}} {
        lappend free [list [$box xMin] [expr {[$box yMax] - $span}] [$box xMax] [$box yMax]]
    } else {
        lappend free [list [$box xMin] [$box yMin] [$box xMax] [expr {[$box yMin] + $span}]]
    }
}

# Remove the stack vias and pads that lie there
set removed 0
foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
            } else {
                if {[[$shape getTechLayer] getName] ni {M5 M6 M7 M8}} {
                    continue
                }
                set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
                set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
            }
            foreach area $free {
                lassign $area x_min y_min x_max y_max
                if {$x > $x_min && $x < $x_max && $y > $y_min && $y < $y_max} {
                    odb::dbSBox_destroy $shape
                    incr removed
                    break
                }
            }
        }
    }
}
puts [format "SRAM stacks: %d vias and pads removed over the read data of %d SRAMs" $removed [llength $free]]
