# Outline from the netlist area

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Sum cell and macro areas
set cell_area 0.0
set macro_area 0.0
set macro_height 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        set macro_height [expr {max($macro_height, [$master getHeight] / double($dbu))}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Solve for a die four times as wide as tall around a core at the target utilization
set utilization [expr {$::env(CORE_UTILIZATION_TARGET) / 100.0}]
set aspect $::env(CORE_ASPECT)
set margin $::env(CORE_MARGIN_UM)
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set b [expr {2.0 * $margin * ($aspect - 1.0)}]
set height [expr {(-$b + sqrt($b * $b + 4.0 * $aspect * $core_area)) / (2.0 * $aspect)}]

# Round the height to rows. A row count of 4 modulo 8 puts the pins of
# macros flush with either core edge on M4 tracks.
foreach library [[ord::get_db] getLibs] {
    set site [$library findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} {
        break
    }
}
set row_height [expr {[$site getHeight] / double($dbu)}]
set site_width [expr {[$site getWidth] / double($dbu)}]
set rows [expr {8 * round(($height / $row_height - 4) / 8.0) + 4}]
set solved_height [expr {$rows * $row_height}]
set solved_width [expr {$site_width * round($core_area / $solved_height / $site_width)}]
puts [format "Outline: the netlist alone would give a core of %.3f x %.3f um" $solved_width $solved_height]

# Keep a frozen outline
# A grade whose table entry holds the frozen core (rows and sites) is laid
# out in it, and the rule above then only reports how far its netlist would
# move it. The 20-CPort block was solved from the netlist of its RTL freeze
# (8,176.2 um2 of cells and 28,089.6 um2 of macros at 63%) and frozen at 436
# rows of 9,056 sites. A grade without a frozen core takes the solved one.
if {[info exists ::env(FROZEN_OUTLINE)] && [llength $::env(FROZEN_OUTLINE)] == 2} {
    lassign $::env(FROZEN_OUTLINE) rows sites
    puts "Outline: frozen at $rows rows of $sites sites"
} else {
    set sites [expr {round($solved_width / $site_width)}]
    puts "Outline: solved from the netlist, $rows rows of $sites sites"
}
set core_height [expr {$rows * $row_height}]
set core_width [expr {$site_width * $sites}]

set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

# Report the derivation
puts [format "Outline: cells %.1f um2, macros %.1f um2, target utilization %.1f%%" \
    $cell_area $macro_area [expr {100 * $utilization}]]
puts [format "Outline: core %.3f x %.3f um (%d rows), die %.3f x %.3f um, aspect %.3f, utilization %.2f%%" \
    $core_width $core_height $rows $die_width $die_height [expr {$die_width / $die_height}] \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts [format "Outline: middle band between the macro rows %.3f um" [expr {$core_height - 2 * $macro_height}]]
