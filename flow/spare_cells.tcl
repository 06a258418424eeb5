# Spare cell islands

source [file join [file dirname [info script]] centre.tcl]
source [file join [file dirname [info script]] trace.tcl]

global block core rows site_width row_height centre_llx centre_urx band_lly band_ury
global fences row_at held island_width island_rows row_widths fence_clearance
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set rows [$block getRows]
set site_width [[[lindex $rows 0] getSite] getWidth]
set row_height [[[lindex $rows 0] getSite] getHeight]
lassign [centre_box] centre_llx centre_urx band_lly band_ury
set halo_y [expr {round($::env(SPARE_BAND_MARGIN_UM) * $dbu)}]
set centre_llx [expr {round($centre_llx * $dbu)}]
set centre_urx [expr {round($centre_urx * $dbu)}]
set band_lly [expr {round($band_lly * $dbu) + $halo_y}]
set band_ury [expr {round($band_ury * $dbu) - $halo_y}]

# Cells of one island, widest first, dealt out over its rows so that the
# rows come out about equally long
set island_cells {}
foreach entry $::env(SPARE_ISLAND_CELLS) {
    lassign [split $entry :] kind master_name count
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        utl::error FLW 961 "No spare cell master $master_name"
    }
    for {set k 0} {$k < $count} {incr k} {
        lappend island_cells [list $kind $master_name [$master getWidth]]
    }
}
set island_rows $::env(SPARE_ISLAND_ROWS)
set row_cells [lrepeat $island_rows {}]
set row_widths [lrepeat $island_rows 0]
foreach cell [lsort -integer -decreasing -index 2 $island_cells] {
    set shortest 0
    for {set r 1} {$r < $island_rows} {incr r} {
        if {[lindex $row_widths $r] < [lindex $row_widths $shortest]} {
            set shortest $r
        }
    }
    lset row_cells $shortest [concat [lindex $row_cells $shortest] [list $cell]]
    lset row_widths $shortest [expr {[lindex $row_widths $shortest] + [lindex $cell 2]}]
}
set island_width [tcl::mathfunc::max {*}$row_widths]
puts [format "Spares: %d cells an island in %d rows, %.3f um wide" [llength $island_cells] $island_rows \
    [expr {$island_width / double($dbu)}]]

# Fences and the clock of each fence's spare flops. Other islands keep
# clear of the fences, whose gaps hold the lane units' clock and repair
# buffers.
set fence_clearance [expr {round($::env(SPARE_FENCE_CLEARANCE_UM) * $dbu)}]
set fences [dict create]
foreach {instance clock} $::env(SPARE_FENCE_CLOCKS) {
    set region [$block findRegion fence_$instance]
    if {$region eq "NULL"} {
        utl::error FLW 962 "No fence for $instance"
    }
    set box [lindex [$region getBoundaries] 0]
    dict set fences fence_$instance [list $region $clock [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc fence_of {x y} {
    dict for {name fence} $::fences {
        lassign $fence region clock x_min y_min x_max y_max
        if {$x >= $x_min && $x < $x_max && $y >= $y_min && $y < $y_max} {
            return $name
        }
    }
    return ""
}

# Rows by their lower edge, and the spans that fixed cells, macros and
# their halos hold in each row
set row_at [dict create]
foreach row $rows {
    lassign [$row getOrigin] x y
    dict lappend row_at $y [list [$row getOrient] [[$row getBBox] xMin] [[$row getBBox] xMax]]
}
set held [dict create]
proc hold_span {x_min y_min x_max y_max} {
    set y [expr {[$::core yMin] + (($y_min - [$::core yMin]) / $::row_height) * $::row_height}]
    for {} {$y < $y_max} {incr y $::row_height} {
        dict lappend ::held $y [list $x_min $x_max]
    }
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
        continue
    }
    set box [$inst getBBox]
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
        hold_span [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
            [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]
    } else {
        hold_span [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set box [$blockage getBBox]
        hold_span [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}

# An island may stand in the centre or in the middle band, never over an
# SRAM or in a pin channel; one in a fence lies wholly inside it, and the
# others outside every fence
proc allowed {x y x_end y_end} {
    set in_centre [expr {$x >= $::centre_llx && $x_end <= $::centre_urx}]
    set in_band [expr {$y >= $::band_lly && $y_end <= $::band_ury}]
    return [expr {$in_centre || $in_band}]
}

proc island_fits {x y fence} {
    set x_end [expr {$x + $::island_width}]
    set y_end [expr {$y + $::island_rows * $::row_height}]
    if {![allowed $x $y $x_end $y_end]} {
        return 0
    }
    if {$fence eq ""} {
        foreach corner [list [list $x $y] [list [expr {$x_end - 1}] $y] [list $x [expr {$y_end - 1}]] \
                            [list [expr {$x_end - 1}] [expr {$y_end - 1}]]] {
            if {[fence_of {*}$corner] ne ""} {
                return 0
            }
        }
        set clear $::fence_clearance
        dict for {name other} $::fences {
            lassign $other region clock x_min y_min x_max y_max
            if {$x < $x_max + $clear && $x_end > $x_min - $clear && $y < $y_max + $clear && $y_end > $y_min - $clear} {
                return 0
            }
        }
    } else {
        lassign [dict get $::fences $fence] region clock x_min y_min x_max y_max
        if {$x < $x_min || $x_end > $x_max || $y < $y_min || $y_end > $y_max} {
            return 0
        }
    }
    for {set r 0} {$r < $::island_rows} {incr r} {
        set row_y [expr {$y + $r * $::row_height}]
        if {![dict exists $::row_at $row_y]} {
            return 0
        }
        set row_end [expr {$x + [lindex $::row_widths $r]}]
        set inside 0
        foreach segment [dict get $::row_at $row_y] {
            lassign $segment orient row_xmin row_xmax
            if {$x >= $row_xmin && $row_end <= $row_xmax} {
                set inside 1
            }
        }
        if {!$inside} {
            return 0
        }
        if {[dict exists $::held $row_y]} {
            foreach span [dict get $::held $row_y] {
                if {$x < [lindex $span 1] && $row_end > [lindex $span 0]} {
                    return 0
                }
            }
        }
    }
    return 1
}

# Nearest place on the site grid where an island fits, searched in rings
# around a point
proc island_place {x y fence} {
    set step_x [expr {4 * $::site_width}]
    set origin_x [$::core xMin]
    set origin_y [$::core yMin]
    set column [expr {round(($x - $::island_width / 2 - $origin_x) / double($step_x))}]
    set line [expr {round(($y - $::island_rows * $::row_height / 2 - $origin_y) / double($::row_height))}]
    for {set ring 0} {$ring < 400} {incr ring} {
        set best ""
        set best_distance 0
        for {set dx -$ring} {$dx <= $ring} {incr dx} {
            for {set dy -$ring} {$dy <= $ring} {incr dy} {
                if {max(abs($dx), abs($dy)) != $ring} {
                    continue
                }
                set place_x [expr {$origin_x + ($column + $dx) * $step_x}]
                set place_y [expr {$origin_y + ($line + $dy) * $::row_height}]
                if {![island_fits $place_x $place_y $fence]} {
                    continue
                }
                set distance [expr {abs($place_x + $::island_width / 2 - $x) + abs($place_y + $::island_rows * $::row_height / 2 - $y)}]
                if {$best eq "" || $distance < $best_distance} {
                    set best [list $place_x $place_y]
                    set best_distance $distance
                }
            }
        }
        if {$best ne ""} {
            return $best
        }
    }
    return ""
}

# Function cells outside the fences, counted in bins of 5 um
set bin [expr {5 * $dbu}]
set bins [dict create]
set function_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
        continue
    }
    incr function_cells
    lassign [$inst getLocation] x y
    if {[fence_of $x $y] ne ""} {
        continue
    }
    set key [list [expr {$x / $bin}] [expr {$y / $bin}]]
    dict incr bins $key
}
set points {}
set band_points {}
dict for {key count} $bins {
    lassign $key bx by
    set point [list [expr {($bx + 0.5) * $bin}] [expr {($by + 0.5) * $bin}] $count]
    lappend points $point
    if {[allowed {*}[lrange $point 0 1] {*}[lrange $point 0 1]]} {
        lappend band_points $point
    }
}

# Centres of the islands outside the fences: k-means over the bins, each
# weighted by the square root of its cells, started from the densest bin
# and then from the bin farthest from the centres chosen so far
set free_islands [expr {$::env(SPARE_ISLANDS) - [dict size $fences] - $::env(SPARE_COVER_ISLANDS)}]
set densest [lindex [lsort -integer -decreasing -index 2 $band_points] 0]
set centres [list [lrange $densest 0 1]]
while {[llength $centres] < $free_islands} {
    set best ""
    set best_score -1
    foreach point $band_points {
        lassign $point px py count
        set near 1e30
        foreach centre $centres {
            set near [expr {min($near, abs($px - [lindex $centre 0]) + abs($py - [lindex $centre 1]))}]
        }
        set score [expr {$near * sqrt($count)}]
        if {$score > $best_score} {
            set best_score $score
            set best [list [expr {round($px)}] [expr {round($py)}]]
        }
    }
    lappend centres $best
}
for {set round 0} {$round < 30} {incr round} {
    set sums [lrepeat [llength $centres] {0.0 0.0 0}]
    foreach point $band_points {
        lassign $point px py count
        set nearest 0
        set near 1e30
        for {set k 0} {$k < [llength $centres]} {incr k} {
            set distance [expr {abs($px - [lindex $centres $k 0]) + abs($py - [lindex $centres $k 1])}]
            if {$distance < $near} {
                set near $distance
                set nearest $k
            }
        }
        lassign [lindex $sums $nearest] sx sy sn
        set weight [expr {sqrt($count)}]
        lset sums $nearest [list [expr {$sx + $px * $weight}] [expr {$sy + $py * $weight}] [expr {$sn + $weight}]]
    }
    set moved 0
    for {set k 0} {$k < [llength $centres]} {incr k} {
        lassign [lindex $sums $k] sx sy sn
        if {$sn > 0} {
            set new [list [expr {round($sx / $sn)}] [expr {round($sy / $sn)}]]
            if {$new ne [lindex $centres $k]} {
                incr moved
            }
            lset centres $k $new
        }
    }
    if {$moved == 0} {
        break
    }
}

# Islands that cover the band and centre: each at the bin there that lies
# farthest from every centre so far
for {set k 0} {$k < $::env(SPARE_COVER_ISLANDS)} {incr k} {
    set best ""
    set best_near -1
    foreach point $band_points {
        lassign $point px py count
        if {![allowed $px $py $px $py]} {
            continue
        }
        set near 1e30
        foreach centre $centres {
            set near [expr {min($near, abs($px - [lindex $centre 0]) + abs($py - [lindex $centre 1]))}]
        }
        if {$near > $best_near} {
            set best_near $near
            set best [list [expr {round($px)}] [expr {round($py)}]]
        }
    }
    lappend centres $best
}

# Island places: one in the middle of each fence, then the others nearest
# their centres
set islands {}
dict for {name fence} $fences {
    lassign $fence region clock x_min y_min x_max y_max
    lappend islands [list $name $clock [expr {($x_min + $x_max) / 2}] [expr {($y_min + $y_max) / 2}]]
}
set clock_core $::env(SPARE_CLOCK)
foreach centre [lsort -integer -index 0 $centres] {
    lappend islands [list "" $clock_core {*}$centre]
}

# Clock nets: the net on which most flops of each clock port sit
set clock_nets [dict create]
set enable_nets [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set clock_pin [$inst findITerm CLK]
    set net [$clock_pin getNet]
    if {$net ne "NULL" && [llength [$net getBTerms]] > 0} {
        dict incr clock_nets [list [clock_port $clock_pin] [$net getName]]
    }
    set enable [[$inst findITerm SE] getNet]
    if {$enable ne "NULL"} {
        dict incr enable_nets [$enable getName]
    }
}
proc most_used {counts} {
    set best ""
    set best_count -1
    dict for {key count} $counts {
        if {$count > $best_count} {
            set best $key
            set best_count $count
        }
    }
    return $best
}
set port_nets [dict create]
dict for {key count} $clock_nets {
    lassign $key port net
    dict set port_nets $port [dict create]
}
dict for {key count} $clock_nets {
    lassign $key port net
    dict set port_nets $port $net $count
}
set scan_enable [$block findNet [most_used $enable_nets]]
if {$scan_enable eq "NULL"} {
    utl::error FLW 963 "No scan enable net on the scan flops"
}

# Make each island: cells abutting from its west edge in each row, inputs
# and flop data on the island's low tie, gates and ties kept from repair
set kinds [dict create]
set island_centres {}
set spares 0
set index 0
foreach island $islands {
    lassign $island fence clock target_x target_y
    set place [island_place $target_x $target_y $fence]
    if {$place eq ""} {
        utl::error FLW 964 "No place for a spare island near ([expr {$target_x / double($dbu)}], [expr {$target_y / double($dbu)}]) um"
    }
    lassign $place x y
    if {![dict exists $port_nets $clock]} {
        utl::error FLW 965 "No flops on clock $clock for the spare flops"
    }
    set clock_net [$block findNet [most_used [dict get $port_nets $clock]]]
    set prefix [format "spare_%02d" $index]
    set group ""
    if {$fence ne ""} {
        set group [lindex [[lindex [dict get $fences $fence] 0] getGroups] 0]
    }
    set low_net [odb::dbNet_create $block ${prefix}_tie_low]
    set counter [dict create]
    set made {}
    for {set r 0} {$r < $island_rows} {incr r} {
        set row_y [expr {$y + $r * $row_height}]
        set orient [lindex [dict get $row_at $row_y] 0 0]
        set cell_x $x
        foreach cell [lindex $row_cells $r] {
            lassign $cell kind master_name width
            dict incr counter $kind
            set inst [odb::dbInst_create $block [$db findMaster $master_name] ${prefix}_${kind}_[dict get $counter $kind]]
            $inst setOrient $orient
            $inst setLocation $cell_x $row_y
            $inst setPlacementStatus LOCKED
            incr cell_x $width
            if {$group ne ""} {
                $group addInst $inst
            }
            lappend made $inst
            dict incr kinds $master_name
            incr spares
        }
    }
    [[$block findInst ${prefix}_tielo_1] findITerm L] connect $low_net
    foreach inst $made {
        set master [$inst getMaster]
        if {[string match ${prefix}_tie* [$inst getName]]} {
            $inst setDoNotTouch 1
            continue
        }
        if {[$master isSequential]} {
            [$inst findITerm CLK] connect $clock_net
            [$inst findITerm SE] connect $scan_enable
            [$inst findITerm D] connect $low_net
            continue
        }
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal]} {
                $pin connect $low_net
            }
        }
        $inst setDoNotTouch 1
    }
    for {set r 0} {$r < $island_rows} {incr r} {
        dict lappend held [expr {$y + $r * $row_height}] [list $x [expr {$x + [lindex $row_widths $r]}]]
    }
    lappend island_centres [list [expr {$x + $island_width / 2}] [expr {$y + $island_rows * $row_height / 2}]]
    puts [format "Spares: %s at (%.2f, %.2f) um, %s, flops on %s (%s)" $prefix [expr {$x / double($dbu)}] \
        [expr {$y / double($dbu)}] [expr {$fence eq "" ? "free" : $fence}] $clock [$clock_net getName]]
    incr index
}
dict for {master_name count} $kinds {
    puts [format "Spares: %4d %s" $count $master_name]
}
puts [format "Spares: %d cells in %d islands beside %d function cells (%.2f%%)" $spares [llength $islands] \
    $function_cells [expr {100.0 * $spares / $function_cells}]]

# Largest distance from a function cell outside the fences to its nearest
# island, at this placement, for the band and centre and for the pin
# channels apart
set farthest [dict create band {0 0 0} channel {0 0 0}]
foreach point $points {
    lassign $point px py count
    set near 1e30
    foreach centre $island_centres {
        set near [expr {min($near, abs($px - [lindex $centre 0]) + abs($py - [lindex $centre 1]))}]
    }
    set part [expr {[allowed $px $py $px $py] ? "band" : "channel"}]
    if {$near > [lindex [dict get $farthest $part] 0]} {
        dict set farthest $part [list $near $px $py]
    }
}
dict for {part entry} $farthest {
    lassign $entry near px py
    puts [format "Spares: a function cell in the %s lies at most %.1f um from an island, at (%.0f, %.0f) um (bins of 5 um, global placement)" \
        [expr {$part eq "band" ? "middle band or centre" : "pin channels"}] [expr {$near / double($dbu)}] \
        [expr {$px / double($dbu)}] [expr {$py / double($dbu)}]]
}

global_connect
