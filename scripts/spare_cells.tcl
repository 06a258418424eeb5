# Spare cell check

source [file join [file dirname [info script]] .. flow trace.tcl]

# Count each failure and record its row for the open items
set failures 0
proc fail {message} {
    puts "spare_cells: FAIL $message"
    incr ::failures
    if {[info exists ::env(CHECK_PENDING)] && $::env(CHECK_PENDING) ne ""} {
        set file [open $::env(CHECK_PENDING) a]
        puts $file "spare_cells  $message"
        close $file
    }
}
proc finish {} {
    if {$::failures > 0} {
        puts "spare_cells: FAIL, $::failures [expr {$::failures == 1 ? "failure" : "failures"}]"
        exit 1
    }
    puts "spare_cells: PASS, every island complete, in its place, locked and tied"
    exit 0
}

# Fail once for a group of offenders, after the first few of them
proc fail_offenders {label offenders} {
    if {[llength $offenders] == 0} {
        puts "spare_cells: ok   no $label"
        return
    }
    foreach offender [lrange $offenders 0 4] {
        puts "spare_cells:      $offender"
    }
    fail "$label: [llength $offenders] ([lindex $offenders 0])"
}

# Read the spare settings, with continued lines joined
set settings [dict create]
if {![info exists ::env(CHECK_SETTINGS)] || ![file readable $::env(CHECK_SETTINGS)]} {
    fail "no spare settings to read (CHECK_SETTINGS)"
    finish
}
set handle [open $::env(CHECK_SETTINGS)]
set text [regsub -all {\\\n} [read $handle] " "]
close $handle
foreach line [split $text "\n"] {
    if {[regexp {^\s*(?:export\s+)?(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name [regsub -all {\s+} $value " "]
    }
}
proc setting {name} {
    if {![dict exists $::settings $name]} {
        fail "the spare settings lack $name"
        return ""
    }
    return [dict get $::settings $name]
}

# Take the kinds of an island and the clock of each fence's island
set kinds [dict create]
set island_size 0
foreach entry [setting SPARE_ISLAND_CELLS] {
    if {![regexp {^([a-z0-9]+):(\w+):([0-9]+)$} $entry -> kind master_name count]} {
        fail "cannot parse the island entry $entry"
        continue
    }
    dict set kinds $kind [list $master_name $count]
    incr island_size $count
}
set fence_clocks [dict create]
set pairs [setting SPARE_FENCE_CLOCKS]
if {[llength $pairs] % 2} {
    fail "SPARE_FENCE_CLOCKS does not pair every fence with a clock"
}
foreach {instance clock} $pairs {
    dict set fence_clocks fence_$instance $clock
}
# Take the island count from the grade table, as the build passes it
set island_count ""
if {![info exists ::env(CHECK_SPARE_ISLANDS)] || ![string is integer -strict $::env(CHECK_SPARE_ISLANDS)]} {
    fail "no island count of the grade to check against (CHECK_SPARE_ISLANDS)"
} else {
    set island_count $::env(CHECK_SPARE_ISLANDS)
}
set core_clock [setting SPARE_CLOCK]
if {$island_size == 0 || $island_count eq "" || $core_clock eq ""} {
    finish
}
puts "spare_cells: islands of $island_size cells in [dict size $kinds] kinds, $island_count islands,\
    [dict size $fence_clocks] of them in fences"

# Read the layout
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set stage [file rootname [file tail $::env(CHECK_ODB)]]
set um2 [expr {1.0 / $dbu / $dbu}]
proc um {value} {
    return [expr {$value / double($::dbu)}]
}
puts "spare_cells: read $::env(CHECK_ODB)"

# Apply an edit for the check's bad input
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
    puts "spare_cells: applying $::env(CHECK_EDIT)"
    source $::env(CHECK_EDIT)
}

# Find the SRAM rows, and the centre as the widest gap between SRAM columns
set core [$block getCoreArea]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
set srams {}
set columns [dict create south {} north {}]
set south_top [$core yMin]
set north_bottom [$core yMax]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    lappend srams [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$box yMin] > $core_middle} {
        dict lappend columns north [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set north_bottom [expr {min($north_bottom, [$box yMin])}]
    } else {
        dict lappend columns south [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set south_top [expr {max($south_top, [$box yMax])}]
    }
}
if {[llength $srams] == 0} {
    fail "no SRAMs in $stage, so the band, the centre and the pin channels are unknown"
    finish
}
set edges [lsort -integer -index 0 $srams]
set centre_llx 0
set centre_urx 0
for {set k 1} {$k < [llength $edges]} {incr k} {
    set left [lindex $edges [expr {$k - 1}] 2]
    set right [lindex $edges $k 0]
    if {$right - $left > $centre_urx - $centre_llx} {
        set centre_llx $left
        set centre_urx $right
    }
}

# Take the other column gaps inside each macro row as pin channels
set channels {}
dict for {row boxes} $columns {
    set boxes [lsort -integer -index 0 $boxes]
    for {set k 1} {$k < [llength $boxes]} {incr k} {
        lassign [lindex $boxes [expr {$k - 1}]] left_xmin left_ymin left_xmax left_ymax
        lassign [lindex $boxes $k] right_xmin right_ymin right_xmax right_ymax
        if {$right_xmin > $left_xmax && $left_xmax != $centre_llx} {
            lappend channels [list $left_xmax [expr {min($left_ymin, $right_ymin)}] $right_xmin \
                [expr {max($left_ymax, $right_ymax)}]]
        }
    }
}
puts [format "spare_cells: %d SRAMs, middle band %.2f to %.2f um, centre %.2f to %.2f um, %d pin channels" \
    [llength $srams] [um $south_top] [um $north_bottom] [um $centre_llx] [um $centre_urx] [llength $channels]]

# Locate points and boxes
proc inside {x y box} {
    lassign $box x_min y_min x_max y_max
    return [expr {$x >= $x_min && $x < $x_max && $y >= $y_min && $y < $y_max}]
}
proc overlaps {box other} {
    lassign $box x_min y_min x_max y_max
    lassign $other other_xmin other_ymin other_xmax other_ymax
    return [expr {$x_min < $other_xmax && $x_max > $other_xmin && $y_min < $other_ymax && $y_max > $other_ymin}]
}
proc contains {outer box} {
    lassign $outer x_min y_min x_max y_max
    lassign $box box_xmin box_ymin box_xmax box_ymax
    return [expr {$box_xmin >= $x_min && $box_xmax <= $x_max && $box_ymin >= $y_min && $box_ymax <= $y_max}]
}
proc part_of {x y} {
    if {$x >= $::centre_llx && $x < $::centre_urx} {
        return centre
    }
    if {$y >= $::south_top && $y < $::north_bottom} {
        return band
    }
    foreach channel $::channels {
        if {[inside $x $y $channel]} {
            return channel
        }
    }
    return other
}
proc box_of {inst} {
    set box [$inst getBBox]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Map the fences and their groups
set fences [dict create]
set fence_of_group [dict create]
foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    dict set fences [$region getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach group [$region getGroups] {
        dict set fence_of_group [$group getName] [$region getName]
    }
}

# Count the placed cells. Function cells are the placed instances of CORE
# masters not named spare_*, so taps, ties, fill, decaps and SRAMs are left out.
set spares {}
set function_cells {}
set census [dict create macros 0 taps 0 ties 0 fill 0 other 0 unplaced 0]
set function_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    set name [$master getName]
    if {[string match spare_* [$inst getName]]} {
        lappend spares $inst
    } elseif {[$master isBlock]} {
        dict incr census macros
    } elseif {$type eq "CORE_WELLTAP" || [string match TAPCELL* $name]} {
        dict incr census taps
    } elseif {$type in {CORE_TIEHIGH CORE_TIELOW} || [regexp {^TIE(HI|LO)} $name]} {
        dict incr census ties
    } elseif {$type eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} $name]} {
        dict incr census fill
    } elseif {$type ne "CORE"} {
        dict incr census other
    } elseif {![$inst isPlaced]} {
        dict incr census unplaced
    } else {
        lappend function_cells $inst
        incr function_area [expr {[$master getWidth] * [$master getHeight]}]
    }
}
puts [format "spare_cells: function cells are placed CORE cells not named spare_*, without %d taps, %d function ties,\
    %d fill and decap cells, %d other physical cells, %d unplaced cells and %d SRAMs" \
    [dict get $census taps] [dict get $census ties] [dict get $census fill] [dict get $census other] \
    [dict get $census unplaced] [dict get $census macros]]
puts [format "FIGURE function_cells %s: %d cells, %.1f um2" $stage [llength $function_cells] [expr {$function_area * $um2}]]
if {[llength $function_cells] == 0} {
    fail "no function cells in $stage"
}
if {[llength $spares] == 0} {
    fail "no spare cells in $stage"
    finish
}

# Sort the spares by kind and master, and by island
set kind_count [dict create]
set kind_area [dict create]
set spare_area 0
set islands [dict create]
set kind_of [dict create]
foreach inst $spares {
    set master [$inst getMaster]
    if {![regexp {^spare_([0-9]+)_([a-z0-9]+)_([0-9]+)$} [$inst getName] -> index kind number]} {
        fail "cannot parse the spare name [$inst getName]"
        continue
    }
    if {![dict exists $kinds $kind]} {
        fail "[$inst getName] is of no kind in SPARE_ISLAND_CELLS"
    } elseif {[$master getName] ne [lindex [dict get $kinds $kind] 0]} {
        fail "[$inst getName] is a [$master getName], not a [lindex [dict get $kinds $kind] 0]"
    }
    set key [list $kind [$master getName]]
    set area [expr {[$master getWidth] * [$master getHeight]}]
    dict incr kind_count $key
    dict incr kind_area $key $area
    incr spare_area $area
    dict lappend islands $index $inst
    dict set kind_of $inst $kind
}
puts "spare_cells: spares by kind"
foreach key [lsort -index 0 [dict keys $kind_count]] {
    puts [format "spare_cells:   %-6s %-22s %4d cells %8.2f um2" {*}$key [dict get $kind_count $key] \
        [expr {[dict get $kind_area $key] * $um2}]]
}
set placed [expr {[llength $spares] + [llength $function_cells]}]
puts [format "FIGURE spare_cells %s: %d cells, %.1f um2, in %d islands" $stage [llength $spares] \
    [expr {$spare_area * $um2}] [dict size $islands]]
puts [format "FIGURE spare_share %s: %.2f%% of %d placed cells (spares and function cells), %.2f%% of their area" \
    $stage [expr {100.0 * [llength $spares] / $placed}] $placed \
    [expr {100.0 * $spare_area / ($spare_area + $function_area)}]]

# Describe each island
set fence_islands [dict create]
set free_islands {}
foreach index [lsort -dictionary [dict keys $islands]] {
    set prefix spare_$index
    set cells [dict get $islands $index]
    set box [box_of [lindex $cells 0]]
    set counts [dict create]
    set clocks {}
    foreach inst $cells {
        lassign [box_of $inst] x_min y_min x_max y_max
        set box [list [expr {min([lindex $box 0], $x_min)}] [expr {min([lindex $box 1], $y_min)}] \
            [expr {max([lindex $box 2], $x_max)}] [expr {max([lindex $box 3], $y_max)}]]
        dict incr counts [dict get $kind_of $inst]
        if {[[$inst getMaster] isSequential]} {
            set port [clock_port [$inst findITerm CLK]]
            if {$port eq ""} {
                set port none
            }
            if {$port ni $clocks} {
                lappend clocks $port
            }
        }
    }
    set centre [list [expr {([lindex $box 0] + [lindex $box 2]) / 2}] [expr {([lindex $box 1] + [lindex $box 3]) / 2}]]


    # Find the fence that holds the island
    set fence ""
    dict for {name fence_box} $fences {
        if {[contains $fence_box $box]} {
            set fence $name
        } elseif {[overlaps $fence_box $box]} {
            fail "island $prefix straddles the edge of $name"
        }
    }
    set where [dict get {centre "in the centre" band "in the middle band" channel "in a pin channel" other "over an SRAM"} \
        [part_of {*}$centre]]
    if {$fence ne ""} {
        dict lappend fence_islands $fence [list $prefix $clocks $cells $centre]
    } else {
        lappend free_islands [list $prefix $centre]
        if {[llength $clocks] && $clocks ne [list $core_clock]} {
            fail "island $prefix outside the fences has flops on {$clocks}, not $core_clock"
        }
    }
    puts [format "spare_cells: island %s at (%.2f, %.2f) um, %d cells, fence %s, %s, flops on %s" $prefix \
        [um [lindex $box 0]] [um [lindex $box 1]] [llength $cells] [expr {$fence eq "" ? "none" : $fence}] \
        $where [expr {[llength $clocks] ? [join $clocks ", "] : "no flops"}]]

    # Compare the island with the settings
    set missing {}
    dict for {kind entry} $kinds {
        set have [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
        if {$have != [lindex $entry 1]} {
            lappend missing "$kind $have of [lindex $entry 1]"
        }
    }
    if {[llength $missing]} {
        fail "island $prefix ([expr {$fence eq "" ? "no fence" : $fence}]) is incomplete:\
            [llength $cells] of $island_size cells, [join $missing ", "]"
    }
}
puts [format "FIGURE spare_islands %s: %d, %d in fences and %d outside" $stage [dict size $islands] \
    [dict size $fence_islands] [llength $free_islands]]
if {[dict size $islands] != $island_count} {
    fail "[dict size $islands] islands, not $island_count"
}

# Check that each fence holds an island on its clock, made of its members
dict for {fence clock} $fence_clocks {
    if {![dict exists $fences $fence]} {
        fail "no $fence in the layout for its island"
        continue
    }
    if {![dict exists $fence_islands $fence]} {
        fail "$fence holds no spare island"
        continue
    }
    foreach island [dict get $fence_islands $fence] {
        lassign $island prefix clocks cells
        if {[llength $clocks] && $clocks ne [list $clock]} {
            fail "island $prefix in $fence has flops on {$clocks}, not $clock"
        }
        set strangers 0
        foreach inst $cells {
            set group [$inst getGroup]
            if {$group eq "NULL" || ![dict exists $fence_of_group [$group getName]] || \
                    [dict get $fence_of_group [$group getName]] ne $fence} {
                incr strangers
            }
        }
        if {$strangers} {
            fail "island $prefix in $fence: $strangers of [llength $cells] cells are not members of its group"
        } else {
            puts "spare_cells: ok   island $prefix in $fence, flops on $clock, every cell a member"
        }
    }
}
dict for {fence islands_in} $fence_islands {
    if {![dict exists $fence_clocks $fence]} {
        fail "[llength $islands_in] islands in $fence, which SPARE_FENCE_CLOCKS does not name"
    }
}

# Check the place, the status and dont_touch of every spare
set over_sram {}
set in_channel {}
set loose {}
set touchable {}
set kept_flops 0
set flops 0
foreach inst $spares {
    set box [box_of $inst]
    foreach sram $srams {
        if {[overlaps $box $sram]} {
            lappend over_sram [format "%s at (%.2f, %.2f) um" [$inst getName] [um [lindex $box 0]] [um [lindex $box 1]]]
            break
        }
    }
    foreach channel $channels {
        if {[overlaps $box $channel]} {
            lappend in_channel [format "%s at (%.2f, %.2f) um" [$inst getName] [um [lindex $box 0]] [um [lindex $box 1]]]
            break
        }
    }
    if {[$inst getPlacementStatus] ni {LOCKED FIRM}} {
        lappend loose "[$inst getName] [$inst getPlacementStatus]"
    }
    if {[[$inst getMaster] isSequential]} {
        incr flops
        incr kept_flops [$inst isDoNotTouch]
    } elseif {![$inst isDoNotTouch]} {
        lappend touchable [$inst getName]
    }
}
fail_offenders "spares over an SRAM" $over_sram
fail_offenders "spares in a pin channel" $in_channel
fail_offenders "spares not LOCKED or FIRM" $loose
fail_offenders "spare gates or ties without dont_touch" $touchable
puts "spare_cells: $kept_flops of $flops spare flops are dont_touch"

# Tell the nets that a tie cell drives
set tie_nets [dict create]
proc on_tie {net} {
    if {$net eq "NULL"} {
        return 0
    }
    set name [$net getName]
    if {![dict exists $::tie_nets $name]} {
        set tied 0
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal] && [[[$pin getInst] getMaster] getType] in {CORE_TIEHIGH CORE_TIELOW}} {
                set tied 1
            }
        }
        dict set ::tie_nets $name $tied
    }
    return [dict get $::tie_nets $name]
}

# List the sinks of a net, input pins and output ports
proc sinks {net} {
    if {$net eq "NULL"} {
        return {}
    }
    set found {}
    foreach pin [$net getITerms] {
        if {[$pin isInputSignal]} {
            lappend found "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend found [$bterm getName]
        }
    }
    return $found
}

# Follow a pin back through buffers and inverters to its port
proc driving_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 256 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set next "NULL"
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal] && [regexp {^(BUF|INV|HB|CKINV)} [[[$pin getInst] getMaster] getName]]} {
                set next [[$pin getInst] findITerm A]
            }
        }
        if {$next eq "NULL"} {
            return ""
        }
        set net [$next getNet]
    }
    return ""
}

# Follow a net through buffers to the scan pin or output that it shifts into
proc shift_target {net} {
    set nets [list $net]
    for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
        set next_nets {}
        foreach net $nets {
            foreach bterm [$net getBTerms] {
                if {[string match scan_out* [$bterm getName]]} {
                    return [$bterm getName]
                }
            }
            foreach pin [$net getITerms] {
                if {[$pin isOutputSignal]} {
                    continue
                }
                set inst [$pin getInst]
                if {[[$pin getMTerm] getName] eq "SI"} {
                    return "[$inst getName]/SI"
                }
                if {[regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
                    set output [$inst findITerm Y]
                    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                        lappend next_nets [$output getNet]
                    }
                }
            }
        }
        set nets $next_nets
    }
    return ""
}
proc net_name {net} {
    return [expr {$net eq "NULL" ? "no net" : "net [$net getName]"}]
}

# Check the connections. A gate is unused while its output drives nothing.
# A flop always drives the scan chain, so it counts as unused while its
# data pin is tied. A tie is used once it drives a pin other than the
# inputs of unused spares, so ties are taken last.
set domain [dict create]
dict for {fence islands_in} $fence_islands {
    foreach island $islands_in {
        dict set domain [lindex $island 0] [expr {[dict exists $fence_clocks $fence] ? [dict get $fence_clocks $fence] : $core_clock}]
    }
}
set untied {}
set half_used {}
set bad_clock {}
set bad_enable {}
set bad_shift_in {}
set bad_shift_out {}
set used [dict create]
set used_cells [dict create]
proc list_loads {loads} {
    set shown [join [lrange $loads 0 2] ", "]
    if {[llength $loads] > 3} {
        append shown " and [expr {[llength $loads] - 3}] more"
    }
    return $shown
}
set ties {}
foreach inst $spares {
    set name [$inst getName]
    set master [$inst getMaster]
    set kind [dict get $kind_of $inst]
    regexp {^(spare_[0-9]+)_} $name -> prefix
    if {[$master getType] in {CORE_TIEHIGH CORE_TIELOW}} {
        lappend ties $inst
        continue
    }
    if {[$master isSequential]} {
        set data [[$inst findITerm D] getNet]
        if {$data ne "NULL" && ![on_tie $data]} {
            dict lappend used $kind "$name D on [$data getName], QN on [net_name [[$inst findITerm QN] getNet]]"
            dict set used_cells $name 1
            continue
        }

        # Check the clock, scan enable and shift pins of an unused flop
        if {$data eq "NULL"} {
            lappend untied "$name D on no net"
        }
        set clock [expr {[dict exists $domain $prefix] ? [dict get $domain $prefix] : $core_clock}]
        set clock_pin [$inst findITerm CLK]
        set port [clock_port $clock_pin]
        if {$port ne $clock} {
            lappend bad_clock "$name CLK on [net_name [$clock_pin getNet]], traced to [expr {$port eq "" ? "no port" : $port}], not $clock"
        }
        set enable [$inst findITerm SE]
        if {[driving_port $enable] ne "scan_en"} {
            lappend bad_enable "$name SE on [net_name [$enable getNet]]"
        }
        set shift_in [[$inst findITerm SI] getNet]
        set driven 0
        if {$shift_in ne "NULL"} {
            foreach pin [$shift_in getITerms] {
                incr driven [$pin isOutputSignal]
            }
            foreach bterm [$shift_in getBTerms] {
                incr driven [expr {[$bterm getIoType] eq "INPUT"}]
            }
        }
        if {!$driven} {
            lappend bad_shift_in "$name SI on [net_name $shift_in], which nothing drives"
        }
        set shift_out [[$inst findITerm QN] getNet]
        if {$shift_out eq "NULL" || [shift_target $shift_out] eq ""} {
            lappend bad_shift_out "$name QN on [net_name $shift_out] reaches no SI pin or scan output"
        }
        continue
    }

    # Sort a gate by what its output drives and where its inputs hang
    set loads {}
    set off_tie {}
    set inputs 0
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal]} {
            set loads [concat $loads [sinks [$pin getNet]]]
        } elseif {[$pin isInputSignal]} {
            incr inputs
            if {![on_tie [$pin getNet]]} {
                lappend off_tie "[[$pin getMTerm] getName] on [net_name [$pin getNet]]"
            }
        }
    }
    if {[llength $loads] == 0} {
        foreach entry $off_tie {
            lappend untied "$name $entry"
        }
    } elseif {$inputs && [llength $off_tie] == 0} {
        lappend half_used "$name drives [list_loads $loads] from tied inputs only"
    } else {
        dict lappend used $kind "$name drives [list_loads $loads]"
        dict set used_cells $name 1
    }
}
foreach inst $ties {
    # Count the loads outside the unused spares
    set loads {}
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal]} {
            foreach load [sinks [$pin getNet]] {
                set cell [lindex [split $load /] 0]
                if {![string match spare_* $cell] || [dict exists $used_cells $cell]} {
                    lappend loads $load
                }
            }
        }
    }
    if {[llength $loads]} {
        dict lappend used [dict get $kind_of $inst] "[$inst getName] drives [list_loads $loads]"
    }
}
fail_offenders "unused spares with an input off the tie nets" $untied
fail_offenders "spares that drive logic from tied inputs only" $half_used
fail_offenders "unused spare flops off the clock of their domain" $bad_clock
fail_offenders "unused spare flops off the scan_en tree" $bad_enable
fail_offenders "unused spare flops that shift in from an undriven net" $bad_shift_in
fail_offenders "unused spare flops whose QN drives no SI or scan output" $bad_shift_out

# List the spares that an ECO has used
set used_count 0
foreach kind [lsort [dict keys $used]] {
    set entries [dict get $used $kind]
    incr used_count [llength $entries]
    puts "spare_cells: used $kind [llength $entries]"
    foreach entry $entries {
        puts "spare_cells:   $entry"
    }
}
puts [format "FIGURE spare_used %s: %d of %d spares%s" $stage $used_count [llength $spares] \
    [expr {$used_count ? ", [join [lmap kind [lsort [dict keys $used]] {format "%s %d" $kind [llength [dict get $used $kind]]}] ", "]" : ""}]]

# Measure the distance from each function cell to the centre of its
# nearest island, for the cells of a fence to the fence's own island.
# Cells outside the fences are measured against every island, and against
# the islands outside the fences alone.
set all_centres [concat [lmap island $free_islands {lindex $island 1}] \
    [concat {*}[lmap {fence islands_in} $fence_islands {lmap island $islands_in {lindex $island 3}}]]]
set free_centres [lmap island $free_islands {lindex $island 1}]
proc nearest {x y centres} {
    set near 1e30
    foreach centre $centres {
        set near [expr {min($near, abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1]))}]
    }
    return $near
}
proc keep_farthest {part near x y name} {
    if {![dict exists $::farthest $part] || $near > [lindex [dict get $::farthest $part] 0]} {
        dict set ::farthest $part [list $near $x $y $name]
    }
}
set farthest [dict create]
set elsewhere 0
foreach inst $function_cells {
    lassign [box_of $inst] x_min y_min x_max y_max
    set x [expr {($x_min + $x_max) / 2}]
    set y [expr {($y_min + $y_max) / 2}]
    set group [$inst getGroup]
    if {$group ne "NULL" && [dict exists $fence_of_group [$group getName]]} {
        set part [dict get $fence_of_group [$group getName]]
        if {![dict exists $fence_islands $part]} {
            continue
        }
        keep_farthest $part [nearest $x $y [lmap island [dict get $fence_islands $part] {lindex $island 3}]] \
            $x $y [$inst getName]
        continue
    }
    set part [string map {centre band} [part_of $x $y]]
    if {$part eq "other"} {
        incr elsewhere
        continue
    }
    keep_farthest $part [nearest $x $y $all_centres] $x $y [$inst getName]
    keep_farthest ${part}_free [nearest $x $y $free_centres] $x $y [$inst getName]
}
foreach part [concat band band_free channel channel_free [lsort [dict keys $fence_islands]]] {
    if {![dict exists $farthest $part]} {
        continue
    }
    lassign [dict get $farthest $part] near x y name
    set line [format "%.1f um at most, %s at (%.2f, %.2f) um" [um $near] $name [um $x] [um $y]]
    switch $part {
        band {puts "FIGURE spare_reach $stage middle band and centre: $line"}
        channel {puts "FIGURE spare_reach $stage pin channels: $line"}
        band_free {puts "spare_cells: to the islands outside the fences, middle band and centre $line"}
        channel_free {puts "spare_cells: to the islands outside the fences, pin channels $line"}
        default {puts "FIGURE spare_reach $stage $part, to its own island: $line"}
    }
}
if {$elsewhere} {
    puts "spare_cells: $elsewhere function cells lie outside the fences, the band, the centre and the pin channels"
}

finish
