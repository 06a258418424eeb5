# SLVT share and utilization

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set stage [file rootname [file tail $::env(CHECK_ODB)]]

# Apply an edit for the check's bad input
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
    puts "cell_share: applying $::env(CHECK_EDIT)"
    source $::env(CHECK_EDIT)
}

# Count the cells that have a function, apart from taps, fill and decaps,
# and the spare cells among them
set cells 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
set physical 0
set spares 0
set spare_slvt 0
set spare_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set name [$master getName]
    if {[regexp {^(FILLER|DECAP)} $name]} {
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[string match TAPCELL* $name]} {
        incr physical
        continue
    }
    incr cells
    set low_vt [string match *_ASAP7_75t_SL $name]
    incr slvt $low_vt
    if {[string match spare_* [$inst getName]]} {
        incr spares
        incr spare_slvt $low_vt
        set spare_area [expr {$spare_area + $area}]
    }
}
if {$cells == 0} {
    puts "cell_share: FAIL no cells in $::env(CHECK_ODB)"
    exit 1
}

# Utilization counts taps and macros against the core, without fill
set core [$block getCoreArea]
set dbu [$block getDefUnits]
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set share [expr {100.0 * $slvt / $cells}]
set um2 [expr {1.0 / $dbu / $dbu}]
puts [format "cell_share: %s, %d cells and %d taps, %d SLVT" $stage $cells $physical $slvt]
puts [format "cell_share: %s, cells %.1f um2, macros %.1f um2, core %.1f um2" $stage \
    [expr {$cell_area * $um2}] [expr {$macro_area * $um2}] [expr {$core_area * $um2}]]
puts [format "cell_share: %s, %d of the cells are spares, %d SLVT, %.1f um2" $stage $spares $spare_slvt \
    [expr {$spare_area * $um2}]]

# Give each figure without the spares too. The limit applies to every
# cell, spares included.
set function_cells [expr {$cells - $spares}]
set function_share [expr {$function_cells ? 100.0 * ($slvt - $spare_slvt) / $function_cells : 0.0}]
set function_utilization [expr {100.0 * ($cell_area - $spare_area + $macro_area) / $core_area}]
puts [format "FIGURE slvt_share %s %.1f%%" $stage $share]
puts [format "FIGURE slvt_share_without_spares %s %.1f%%" $stage $function_share]
puts [format "FIGURE cells %s %d, %d without spares" $stage $cells $function_cells]
puts [format "FIGURE utilization %s %.1f%%" $stage $utilization]
puts [format "FIGURE utilization_without_spares %s %.1f%%" $stage $function_utilization]

set limit $::env(CHECK_SLVT_LIMIT)
if {$share > $limit} {
    puts [format "cell_share: FAIL SLVT is %.1f%% of cells, above %.0f%%" $share $limit]
    if {[info exists ::env(CHECK_PENDING)] && $::env(CHECK_PENDING) ne ""} {
        set file [open $::env(CHECK_PENDING) a]
        puts $file [format "slvt_share  %.1f%% of cells at %s, against %.0f%%" $share $stage $limit]
        close $file
    }
    exit 1
}
puts [format "cell_share: PASS, SLVT %.1f%% of cells, within %.0f%%" $share $limit]
