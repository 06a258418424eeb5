# Release 1.1 layout ECO

# Load the routed release 1.0 design
set_thread_count $::env(ECO_THREADS)
define_corners slow fast
foreach library $::env(SLOW_ECO_LIBS) {
    read_liberty -corner slow $library
}
foreach library $::env(FAST_ECO_LIBS) {
    read_liberty -corner fast $library
}
read_db $::env(ECO_START)
set block [ord::get_db_block]
set ::clock_tree_built 1
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(ECO_RC)

# Lock every cell of the start
# New cells go only into sites that fill cells give up, so no start cell
# may move, and the placer never needs to touch them.
set start_cells 0
foreach inst [$block getInsts] {
    $inst setPlacementStatus LOCKED
    incr start_cells
}
puts "ECO: $start_cells cells of the start locked"

# Note the registers by their names in the RTL, without the escapes that
# the database keeps on bus indices
set registers [dict create]
foreach inst [$block getInsts] {
    if {[string match *DFF* [[$inst getMaster] getName]] || [string match SDF* [[$inst getMaster] getName]]} {
        dict set registers [string map {\\ ""} [lindex [split [$inst getName] "\$"] 0]] $inst
    }
}

proc register {name} {
    if {![dict exists $::registers $name]} {
        error "ECO: no register $name in the start"
    }
    return [dict get $::registers $name]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "ECO: [$inst getName]/$pin is not connected"
    }
    return $net
}

# Find the net that carries a register's value
# Registers have only an inverted output, so take the first inverter on it,
# behind any buffers that hold repair put there.
proc register_value {inst} {
    set nets [list [pin_net $inst QN]]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach load [$net getITerms] {
            set master [[[$load getInst] getMaster] getName]
            if {![$load isInputSignal] || !([string match INV* $master] || [string match BUF* $master])} {
                continue
            }
            foreach pin [[$load getInst] getITerms] {
                if {[$pin isOutputSignal]} {
                    set output [$pin getNet]
                }
            }
            if {[string match INV* $master]} {
                return $output
            }
            lappend nets $output
        }
    }
    error "ECO: no inverter on the output of [$inst getName]"
}

# Add a cell and wire its pins, each pin to a net
set added {}
set touched [dict create]
proc add_cell {name master connections} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "ECO: could not make $name"
    }
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
        dict set ::touched [$net getName] 1
    }
    lappend ::added $inst
    return $inst
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    dict set ::touched $name 1
    return $net
}

# Move one pin of a cell onto another net
proc move_pin {pin net} {
    dict set ::touched [[$pin getNet] getName] 1
    $pin disconnect
    $pin connect $net
    dict set ::touched [$net getName] 1
}

global_route -start_incremental

# Read INFO bits 15:8 as version 0x02
# Each read data register of the register port loads through an enable
# mux. Its data input is the one pin whose net no other read data bit's
# mux uses and which is not the register's own value fed back.
proc read_data_input {bit} {
    set register [register "u_reg_port.core_read_data\[$bit\]"]
    set mux [[pin_net $register D] getFirstOutput]
    set mux [$mux getInst]
    set shared [dict create]
    for {set other 0} {$other < 32} {incr other} {
        if {$other == $bit} {
            continue
        }
        set other_mux [[[pin_net [register "u_reg_port.core_read_data\[$other\]"] D] getFirstOutput] getInst]
        foreach pin [$other_mux getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                dict set shared [[$pin getNet] getName] 1
            }
        }
    }
    set feedback [pin_net $register QN]
    set inputs {}
    foreach pin [$mux getITerms] {
        if {![$pin isInputSignal]} {
            continue
        }
        set net [$pin getNet]
        set driver [[$net getFirstOutput] getInst]
        set driver_input [$driver findITerm A]
        if {[dict exists $shared [$net getName]]} {
            continue
        }
        if {$driver_input ne "NULL" && [$driver_input getNet] eq $feedback} {
            continue
        }
        lappend inputs $pin
    }
    if {[llength $inputs] != 1} {
        error "ECO: read data bit $bit has [llength $inputs] data inputs on its mux"
    }
    return [lindex $inputs 0]
}

set input8 [read_data_input 8]
set input9 [read_data_input 9]
set data8 [$input8 getNet]
set data9 [$input9 getNet]
set info [register u_config.active_info]

# Bit 8 loses the INFO term, and bit 9 gains it where bit 8 had it
# The read data reach the register port at the west end late, over a
# long repeated wire, so the edit stands beside its muxes there. The
# decoded INFO access is early, and a buffer beside its register drives
# it across.
set anchors [dict create]
set info_far [new_net eco_info_low_far]
set cell [add_cell eco_info_repeater BUFx4_ASAP7_75t_R [list A [pin_net $info QN] Y $info_far]]
dict set anchors $cell $info
set info_high_far [new_net eco_info_high_far]
set cell [add_cell eco_info_inverter INVx2_ASAP7_75t_R [list A $info_far Y $info_high_far]]
dict set anchors $cell [$input9 getInst]

set version8 [new_net eco_read_data8]
set cell [add_cell eco_read_bit8_gate AND2x2_ASAP7_75t_R [list A $data8 B $info_far Y $version8]]
dict set anchors $cell [$input8 getInst]
move_pin $input8 $version8

set version9 [new_net eco_read_data9]
set cell [add_cell eco_read_bit9_gate AO21x1_ASAP7_75t_R [list A1 $data8 A2 $info_high_far B $data9 Y $version9]]
dict set anchors $cell [$input9 getInst]
move_pin $input9 $version9

# Look up a register of the patched RTL in its synthesis record
proc reference_register {name} {
    set record [open $::env(ECO_REGISTERS)]
    set found ""
    while {[gets $record line] >= 0} {
        set fields [split $line "\t"]
        if {[lindex $fields 0] eq $name} {
            set found [lindex $fields 2]
        }
    }
    close $record
    if {$found eq ""} {
        error "ECO: no register $name in $::env(ECO_REGISTERS)"
    }
    return $found
}

# Flag a symbol lost in the middle of a word
# The new register takes its name from synthesis of the patched RTL, so
# that the equivalence check pairs it with its reference.
foreach {lane reset_sync} {0 u_reset_sync_rx0 1 u_reset_sync_rx1} {
    set capture u_capture$lane
    set control0 [register_value [register $capture.pin_ctrl\[0\]]]
    set control1 [register_value [register $capture.pin_ctrl\[1\]]]
    set running [pin_net [register $reset_sync.stage2] QN]
    set overflow [register $capture.overflow]
    set clock [pin_net $overflow CLK]

    # Second symbol due: set after a first symbol, clear after a second
    # symbol, an idle symbol or a reset
    set due_low [new_net ${capture}.eco_second_due_low]
    set due_next [new_net ${capture}.eco_second_due_next]
    set due [add_cell [reference_register $capture/second_due] SDFHx1_ASAP7_75t_R \
        [list CLK $clock D $due_next QN $due_low SE [pin_net $overflow SE] SI [pin_net $overflow SI]]]
    add_cell ${capture}.eco_second_due_gate OA221x2_ASAP7_75t_R \
        [list A1 $control1 A2 $control0 B1 $control1 B2 $due_low C $running Y $due_next]

    # Overflow flag: also set by an idle symbol where a second one is due
    set lost [new_net ${capture}.eco_symbol_lost]
    add_cell ${capture}.eco_symbol_lost_gate NOR3x1_ASAP7_75t_R [list A $due_low B $control0 C $control1 Y $lost]
    set flag_next [new_net ${capture}.eco_overflow_next]
    add_cell ${capture}.eco_overflow_gate AO21x1_ASAP7_75t_R \
        [list A1 $running A2 $lost B [pin_net $overflow D] Y $flag_next]
    move_pin [$overflow findITerm D] $flag_next

    # Stitch the new register into the lane's scan chain just ahead of the flag
    move_pin [$overflow findITerm SI] $due_low
}
puts "ECO: [llength $added] cells added: [lmap inst $added {$inst getName}]"

# Place each new cell on the sites of fill cells beside its loads
# A run of abutting fill cells in one row whose widths add up to exactly
# the new cell's width is taken whole, so no other cell moves and no new
# fill is needed. The nearest such run to the middle of the cell's
# signal pins wins, or to the cell that drives its data where the data
# goes on over a long wire.
proc fill_cell {inst} {
    set name [[$inst getMaster] getName]
    return [expr {[string match FILLER* $name] || [string match DECAP* $name]}]
}

proc pins_centre {inst} {
    set xs {}
    set ys {}
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} {
            continue
        }
        foreach other [$net getITerms] {
            set box [[$other getInst] getBBox]
            if {[$other getInst] ne $inst && [[$other getInst] isPlaced]} {
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
                lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
    }
    if {[llength $xs] == 0} {
        return ""
    }
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# Name the fence, if any, that holds a point
proc fence_at {x y} {
    foreach region [$::block getRegions] {
        foreach box [$region getBoundaries] {
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                return [$region getName]
            }
        }
    }
    return ""
}

set dbu [$block getDefUnits]
set window [expr {15 * $dbu}]
set removed {}
set waiting $added
while {[llength $waiting] > 0} {
    # Take first the cells with a placed neighbour
    set inst ""
    foreach candidate $waiting {
        if {[dict exists $anchors $candidate]} {
            set box [[dict get $anchors $candidate] getBBox]
            set centre [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        } else {
            set centre [pins_centre $candidate]
        }
        if {$centre ne ""} {
            set inst $candidate
            break
        }
    }
    if {$inst eq ""} {
        error "ECO: [llength $waiting] new cells have no placed neighbour"
    }
    set waiting [lsearch -all -inline -not -exact $waiting $inst]
    lassign $centre x y
    set width [[$inst getMaster] getWidth]

    # Fill cells near the centre, row by row from left to right. A cell of
    # a fenced unit stays inside its fence, and every other cell outside
    # all fences.
    set fence ""
    set unit [lindex [split [$inst getName] .] 0]
    if {[$block findRegion fence_$unit] ne "NULL"} {
        set fence fence_$unit
    }
    set rows [dict create]
    foreach candidate [$block getInsts] {
        if {![fill_cell $candidate]} {
            continue
        }
        lassign [$candidate getLocation] fill_x fill_y
        if {abs($fill_x - $x) < $window && abs($fill_y - $y) < $window} {
            dict lappend rows $fill_y [list $fill_x $candidate]
        }
    }

    # Runs of abutting fill cells as wide as the new cell
    set best ""
    set best_distance 0
    dict for {row_y cells} $rows {
        set cells [lsort -integer -index 0 $cells]
        for {set first 0} {$first < [llength $cells]} {incr first} {
            set run {}
            set run_width 0
            set next_x [lindex $cells $first 0]
            for {set index $first} {$index < [llength $cells] && $run_width < $width} {incr index} {
                lassign [lindex $cells $index] fill_x candidate
                if {$fill_x != $next_x} {
                    break
                }
                lappend run $candidate
                set fill_width [[$candidate getMaster] getWidth]
                incr run_width $fill_width
                incr next_x $fill_width
            }
            if {$run_width != $width} {
                continue
            }
            set run_x [lindex $cells $first 0]
            set height [[$inst getMaster] getHeight]
            if {[fence_at $run_x $row_y] ne $fence || [fence_at [expr {$run_x + $width - 1}] [expr {$row_y + $height - 1}]] ne $fence} {
                continue
            }
            set distance [expr {abs($run_x + $width / 2 - $x) + abs($row_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best [list $run_x $row_y [[lindex $run 0] getOrient] $run]
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        error "ECO: no run of fill cells for [$inst getName] within 15 um"
    }

    # Give up the fill cells and place the new cell on their sites
    lassign $best run_x run_y orient run
    foreach fill $run {
        lappend removed [$fill getName]
        odb::dbInst_destroy $fill
    }
    $inst setOrient $orient
    $inst setLocation $run_x $run_y
    $inst setPlacementStatus LOCKED
    puts [format "ECO: %s (%s) at (%.3f, %.3f) um, %.1f um from its pins' centre, in place of %d fill cells" \
        [$inst getName] [[$inst getMaster] getName] [expr {$run_x / double($dbu)}] [expr {$run_y / double($dbu)}] \
        [expr {$best_distance / double($dbu)}] [llength $run]]
}
puts "ECO: [llength $removed] fill cells removed: $removed"

# Put the new cells of each fenced unit into the fence's group
foreach inst $added {
    set region [$block findRegion fence_[lindex [split [$inst getName] .] 0]]
    if {$region ne "NULL"} {
        [lindex [$region getGroups] 0] addInst $inst
        puts "ECO: [$inst getName] joins [$region getName]"
    }
}
check_placement

# Join the new cells to the supplies
global_connect

# Route the changed nets again
# Their old wires go, so that the router draws each of them from its new
# pins. Every other wire stays.
set cleared 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
    }
}
puts "ECO: [dict size $touched] nets touched, $cleared wires cleared"
global_route -end_incremental
detailed_route -output_drc $::env(ECO_DRC_REPORT) -verbose 1

# Time the ECO on the routed wires
extract_parasitics -ext_model_file $::env(ECO_RCX_RULES) -for_timing
puts [format "ECO: worst setup slack %.1f ps, worst hold slack %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
foreach inst $added {
    foreach pin [$inst getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
            report_checks -through [get_pins [$inst getName]/[[$pin getMTerm] getName]] -path_delay min_max -format end
        }
    }
}

write_db $::env(ECO_OUTPUT)
