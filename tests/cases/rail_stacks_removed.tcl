# Bad input for the floorplan check: the VSS rail stacks of the first pin
# channel of the south SRAM row taken out, as the grid tool leaves them
# out where a strap stands too close to the SRAM halo

set block [ord::get_db_block]
set core [$block getCoreArea]
set columns {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMin] == [$core yMin]} {
        lappend columns [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
    }
}
set columns [lsort -integer -index 0 $columns]
set channel_min [lindex $columns 0 1]
set channel_max [lindex $columns 1 0]
set removed 0
foreach swire [[$block findNet VSS] getSWires] {
    foreach shape [$swire getWires] {
        if {![$shape isVia]} {
            continue
        }
        set via [$shape getBlockVia]
        if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M2"} {
            continue
        }
        lassign [$shape getViaXY] x y
        if {$x > $channel_min && $x < $channel_max && $y < [$core yMin] + 42000} {
            odb::dbSBox_destroy $shape
            incr removed
        }
    }
}
puts "rail_stacks_removed: $removed VSS stacks taken out"
