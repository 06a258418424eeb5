# Floorplan and scan check

# Targets of the specification, with the utilization of the grade
set target_utilization ""
if {[info exists ::env(CHECK_UTILIZATION)] && [string is double -strict $::env(CHECK_UTILIZATION)]} {
    set target_utilization $::env(CHECK_UTILIZATION)
}
set target_aspect 4.0
set least_band_um 20.0
set least_centre_um 60.0
set least_channel_um 7.0
set top_signal_layer M7
set supply_layers {M8 M9}
set chain_count 12
set core_chains 8

set failures 0
proc fail {message} {
    puts "check: FAIL $message"
    incr ::failures
}
proc pass {message} {
    puts "check: ok   $message"
}

# Read the flow settings
set settings [dict create]
set handle [open $::env(CHECK_SETTINGS)]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*(?:export\s+)?(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $handle
proc setting {name} {
    if {![dict exists $::settings $name]} {
        fail "the flow settings lack $name"
        return ""
    }
    return [dict get $::settings $name]
}

# Read the layout
foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set db [ord::get_db]
set tech [$db getTech]
set dbu [$block getDefUnits]
proc um {value} {
    return [expr {$value / double($::dbu)}]
}
puts "check: read $::env(CHECK_DEF)"

# Apply an edit for the check's bad input
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
    puts "check: applying $::env(CHECK_EDIT)"
    source $::env(CHECK_EDIT)
}

# Settings against the targets
puts "check: settings"
if {$target_utilization eq ""} {
    fail "no utilization target of the grade to check against (CHECK_UTILIZATION)"
    set target_utilization 0.0
}
if {[setting CORE_ASPECT] != $target_aspect} {
    fail "CORE_ASPECT is [setting CORE_ASPECT], not $target_aspect"
}
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set max_layer [$tech findLayer [setting MAX_ROUTING_LAYER]]
set min_layer [$tech findLayer [setting MIN_ROUTING_LAYER]]
if {$max_layer eq "NULL" || [$max_layer getRoutingLevel] > $top_level} {
    fail "MAX_ROUTING_LAYER [setting MAX_ROUTING_LAYER] lies above $top_signal_layer"
} elseif {$min_layer eq "NULL" || [$min_layer getRoutingLevel] < 1} {
    fail "MIN_ROUTING_LAYER [setting MIN_ROUTING_LAYER] is no routing layer"
} else {
    pass "signals route on [setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER]"
}
set chain_clocks [setting SCAN_CHAIN_CLOCKS]
set expected_clocks [concat [lrepeat $core_chains clk_core] rx_fclk0 rx_fclk1 tx_clk hk_clk]
if {$chain_clocks ne $expected_clocks} {
    fail "SCAN_CHAIN_CLOCKS is {$chain_clocks}, not {$expected_clocks}"
}

# Outline and utilization
puts "check: outline"
set die [$block getDieArea]
set core [$block getCoreArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
if {abs($aspect - $target_aspect) > 0.1} {
    fail [format "die aspect %.3f, not %.1f" $aspect $target_aspect]
} else {
    pass [format "die %.3f x %.3f um, aspect %.3f" [um [$die dx]] [um [$die dy]] $aspect]
}

# Sum the synthesized netlist's cells, which sized the core
set netlist_area 0.0
if {![file readable $::env(CHECK_NETLIST)]} {
    fail "no synthesized netlist at $::env(CHECK_NETLIST)"
} else {
    set handle [open $::env(CHECK_NETLIST)]
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*(\w+)\s+\S+\s*\($} $line -> cell_name]} {
            set master [$db findMaster $cell_name]
            if {$master ne "NULL"} {
                set netlist_area [expr {$netlist_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
            }
        }
    }
    close $handle
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    set utilization [expr {100.0 * $netlist_area / $core_area}]
    if {abs($utilization - $target_utilization) > 0.5} {
        fail [format "netlist utilization %.2f%%, not %.1f%%" $utilization $target_utilization]
    } else {
        pass [format "netlist utilization %.2f%% of a %.0f um2 core" $utilization $core_area]
    }
}

# Macros: rows, orientation, mirrored pairs and the free centre
puts "check: macros"
set north {}
set south {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    set orient [$inst getOrient]
    if {$orient ni {R0 MX MY R180}} {
        fail "macro $name is turned to $orient"
        continue
    }
    set pins [expr {$orient in {R0 MX} ? "west" : "east"}]
    if {[string first "[setting TX_PATH_INSTANCE]." $name] == 0} {
        if {[$box yMax] != [$core yMax]} {
            fail "transmit queue $name is not flush with the north core edge"
        }
        lappend north [list [$box xMin] [$box xMax] $pins $name]
    } elseif {[string first "[setting RX_PATH_INSTANCE]." $name] == 0} {
        if {[$box yMin] != [$core yMin]} {
            fail "reassembly buffer $name is not flush with the south core edge"
        }
        lappend south [list [$box xMin] [$box xMax] $pins $name]
    } else {
        fail "macro $name belongs to neither path"
    }
}
set centre_min 0
set centre_max 0
foreach {row columns} [list north $north south $south] {
    set columns [lsort -integer -index 0 $columns]
    set widest 0
    set centre_index 0
    for {set k 1} {$k < [llength $columns]} {incr k} {
        set gap [expr {[lindex $columns $k 0] - [lindex $columns [expr {$k - 1}] 1]}]
        if {$gap > $widest} {
            set widest $gap
            set centre_index $k
        }
    }
    set centre_min [lindex $columns [expr {$centre_index - 1}] 1]
    set centre_max [lindex $columns $centre_index 0]
    if {[um $widest] < $least_centre_um} {
        fail [format "%s row: the centre is %.2f um wide" $row [um $widest]]
    }
    set west_count $centre_index
    set east_count [expr {[llength $columns] - $centre_index}]
    if {abs($west_count - $east_count) > 1} {
        fail "$row row: $west_count columns west of the centre and $east_count east"
    }
    for {set k 1} {$k < [llength $columns]} {incr k} {
        if {$k == $centre_index} {
            continue
        }
        lassign [lindex $columns [expr {$k - 1}]] left_min left_max left_pins left_name
        lassign [lindex $columns $k] right_min right_max right_pins right_name
        set gap [um [expr {$right_min - $left_max}]]
        if {$left_pins eq "east" && $right_pins eq "west"} {
            if {$gap < $least_channel_um} {
                fail [format "pin channel of %.2f um between %s and %s" $gap $left_name $right_name]
            }
        } elseif {$left_pins eq "west" && $right_pins eq "east"} {
            if {$gap != 0} {
                fail [format "backs of %s and %s stand %.3f um apart" $left_name $right_name $gap]
            }
        } else {
            fail "$left_name and $right_name are not mirrored"
        }
    }
    pass [format "%s row: %d west and %d east of a %.2f um centre" $row $west_count $east_count [um $widest]]
}
set band 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set band [expr {[um [$core dy]] - 2 * [um [[$inst getMaster] getHeight]]}]
        break
    }
}
if {$band < $least_band_um} {
    fail [format "middle band %.2f um" $band]
} else {
    pass [format "middle band %.2f um" $band]
}

# Keep-outs: no cell within the row halo of a macro
puts "check: keep-outs"
set halo_x [expr {round([setting MACRO_ROWS_HALO_X] * $dbu)}]
set halo_y [expr {round([setting MACRO_ROWS_HALO_Y] * $dbu)}]
set keep_outs {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keep_outs [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
            [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
    }
}
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    foreach keep_out $keep_outs {
        lassign $keep_out x_min y_min x_max y_max
        if {[$box xMin] < $x_max && [$box xMax] > $x_min && [$box yMin] < $y_max && [$box yMax] > $y_min} {
            incr intruders
            if {$intruders <= 5} {
                puts "check: [$inst getName] lies in a macro keep-out"
            }
            break
        }
    }
}
if {$intruders > 0} {
    fail "$intruders cells in macro keep-outs"
} else {
    pass "no cell within [setting MACRO_ROWS_HALO_X] x [setting MACRO_ROWS_HALO_Y] um of a macro"
}

# Pin sides
puts "check: pins"
proc pin_side {bterm} {
    set die [[ord::get_db_block] getDieArea]
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[$box yMax] == [$die yMax]} {return [list north [$box xMin] [$box getTechLayer]]}
            if {[$box yMin] == [$die yMin]} {return [list south [$box xMin] [$box getTechLayer]]}
            if {[$box xMin] == [$die xMin]} {return [list west [$box yMin] [$box getTechLayer]]}
            if {[$box xMax] == [$die xMax]} {return [list east [$box yMin] [$box getTechLayer]]}
        }
    }
    return [list none 0 NULL]
}
set lane_ports {rx0_* rx1_* tx0_* tx1_* rx_fclk0 rx_fclk1 tx_clk tx_fclk0 tx_fclk1 rst_rx0_n rst_rx1_n rst_tx_n}
set west_ports {reg_* hk_clk rst_hk_n scan_*}
set misplaced 0
set pin_count 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    incr pin_count
    set name [$bterm getName]
    lassign [pin_side $bterm] side offset layer
    set want ""
    set in_centre 0
    if {[string match utp_* $name] || $name in {clk_core rst_core_n}} {
        set want north
        set in_centre 1
    }
    foreach pattern $lane_ports {
        if {[string match $pattern $name]} {
            set want south
            set in_centre 1
        }
    }
    foreach pattern $west_ports {
        if {[string match $pattern $name]} {
            set want west
        }
    }
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        fail "pin $name lies on [$layer getName]"
    }
    if {$side ne $want || ($in_centre && ($offset < $centre_min || $offset > $centre_max))} {
        incr misplaced
        if {$misplaced <= 5} {
            puts "check: pin $name is on the $side edge, wanted $want[expr {$in_centre ? " over the centre" : ""}]"
        }
    }
}
if {$misplaced > 0} {
    fail "$misplaced of $pin_count pins off their edge"
} else {
    pass "$pin_count pins on their edges"
}

# Supply straps on the top layers
set supply_found {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getName] in $supply_layers && [$layer getName] ni $supply_found} {
                lappend supply_found [$layer getName]
            }
        }
    }
}
if {[llength $supply_found] != [llength $supply_layers]} {
    fail "supply straps only on {$supply_found} of {$supply_layers}"
} else {
    pass "supply straps on $supply_layers"
}

# Rail stacks in the pin channels
# Every supply rail that crosses a pin channel must reach an M9 strap of
# its net there, because the grid tool drops a stack that it cannot fit
# without a message.
puts "check: rail stacks"
set channels {}
foreach {row columns} [list north $north south $south] {
    set columns [lsort -integer -index 0 $columns]
    set height 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set height [[$inst getMaster] getHeight]
            break
        }
    }
    if {$row eq "north"} {
        set y_range [list [expr {[$core yMax] - $height}] [$core yMax]]
    } else {
        set y_range [list [$core yMin] [expr {[$core yMin] + $height}]]
    }
    for {set k 1} {$k < [llength $columns]} {incr k} {
        lassign [lindex $columns [expr {$k - 1}]] left_min left_max left_pins
        lassign [lindex $columns $k] right_min right_max right_pins
        if {$left_pins eq "east" && $right_pins eq "west" && $right_min > $left_max} {
            lappend channels [list $row $left_max $right_min {*}$y_range]
        }
    }
}
set rails [dict create]
set stacks [dict create]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        fail "no supply net $net_name"
        continue
    }
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} {
                set via [$shape getBlockVia]
                if {$via eq "NULL"} {
                    set via [$shape getTechVia]
                }
                if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M2"} {
                    continue
                }
                lassign [$shape getViaXY] x y
                set kind stacks
            } elseif {[[$shape getTechLayer] getName] eq "M2"} {
                set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
                set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
                set x_min [$shape xMin]
                set x_max [$shape xMax]
                set kind rails
            } else {
                continue
            }
            foreach channel $channels {
                lassign $channel row channel_min channel_max y_min y_max
                if {$y <= $y_min || $y >= $y_max} {
                    continue
                }
                if {$kind eq "stacks" && $x > $channel_min && $x < $channel_max} {
                    dict set stacks [list $net_name $channel] $y 1
                } elseif {$kind eq "rails" && $x_min < $channel_max && $x_max > $channel_min} {
                    dict set rails [list $net_name $channel] $y 1
                }
            }
        }
    }
}
set short 0
foreach net_name {VDD VSS} {
    foreach channel $channels {
        set key [list $net_name $channel]
        set rail_count [expr {[dict exists $rails $key] ? [dict size [dict get $rails $key]] : 0}]
        set missing 0
        if {$rail_count > 0} {
            foreach y [dict keys [dict get $rails $key]] {
                if {![dict exists $stacks $key] || ![dict exists [dict get $stacks $key] $y]} {
                    incr missing
                }
            }
        }
        if {$rail_count == 0} {
            incr short
            puts [format "check: %s row, channel at x %.3f um: no %s rail crosses it" \
                [lindex $channel 0] [um [lindex $channel 1]] $net_name]
        } elseif {$missing > 0} {
            incr short
            puts [format "check: %s row, channel at x %.3f um: %d of %d %s rails without a stack" \
                [lindex $channel 0] [um [lindex $channel 1]] $missing $rail_count $net_name]
        }
    }
}
if {[llength $channels] == 0} {
    fail "no pin channel found for the rail stacks"
} elseif {$short > 0} {
    fail "$short channel and net pairs with rails that reach no M9 strap"
} else {
    pass "every VDD and VSS rail of [llength $channels] pin channels has its stack"
}

# Follow a clock pin back to its port
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set next "NULL"
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set inst [$pin getInst]
                set next [$inst findITerm CLK]
                if {$next eq "NULL"} {
                    set next [$inst findITerm A]
                }
            }
        }
        if {$next eq "NULL"} {
            return ""
        }
        set net [$next getNet]
    }
    return ""
}

# Fences hold their units: every cell of a lane unit, and the register
# port's flops on its own clock
puts "check: fences"
set die_box [$block getDieArea]
foreach instance [concat [setting LANE_INSTANCES] [setting REG_PORT_INSTANCES]] {
    set region [$block findRegion fence_$instance]
    if {$region eq "NULL"} {
        fail "no fence for $instance"
        continue
    }
    set boxes [$region getBoundaries]
    set members [dict create]
    foreach group [$region getGroups] {
        foreach inst [$group getInsts] {
            dict set members $inst 1
        }
    }
    set missing 0
    set outside 0
    set count 0
    foreach inst [$block getInsts] {
        if {[string first "$instance." [$inst getName]] != 0} {
            continue
        }
        set wanted [expr {$instance in [setting LANE_INSTANCES]}]
        if {!$wanted && [[$inst getMaster] isSequential]} {
            set wanted [expr {[clock_port [$inst findITerm CLK]] eq [setting REG_PORT_CLOCK]}]
        }
        if {$wanted && ![dict exists $members $inst]} {
            incr missing
        }
    }
    dict for {inst one} $members {
        incr count
        set box [$inst getBBox]
        set held 0
        foreach fence $boxes {
            if {[$box xMin] >= [$fence xMin] && [$box xMax] <= [$fence xMax] && [$box yMin] >= [$fence yMin] && [$box yMax] <= [$fence yMax]} {
                set held 1
            }
        }
        if {!$held} {
            incr outside
        }
    }
    set fence [lindex $boxes 0]
    if {$instance in [setting LANE_INSTANCES]} {
        set placed_right [expr {[$fence yMin] == [$core yMin] && [um [$fence xMin]] >= [um $centre_min] && [um [$fence xMax]] <= [um $centre_max]}]
        set where "on the south edge under the centre"
    } else {
        set placed_right [expr {[$fence xMin] == [$core xMin]}]
        set where "at the west end"
    }
    if {$missing > 0 || $outside > 0 || $count == 0} {
        fail "$instance: $count cells in its fence, $outside of them outside it, $missing missing from it"
    } elseif {!$placed_right} {
        fail "$instance: its fence is not $where"
    } else {
        pass "$instance: $count cells inside its fence $where"
    }
}

# Scan chains
puts "check: scan chains"
# Return the scan flop or scan output that a net shifts into, through buffers
proc shift_target {net} {
    set nets [list $net]
    for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
        set next_nets {}
        foreach net $nets {
            foreach bterm [$net getBTerms] {
                if {[string match scan_out* [$bterm getName]]} {
                    return [list port [$bterm getName]]
                }
            }
            foreach pin [$net getITerms] {
                if {[$pin isOutputSignal]} {
                    continue
                }
                set inst [$pin getInst]
                set cell [[$inst getMaster] getName]
                if {[[$pin getMTerm] getName] eq "SI"} {
                    return [list flop $inst]
                }
                if {[regexp {^(BUF|INV|HB|CKINV)} $cell]} {
                    set output [$inst findITerm Y]
                    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                        lappend next_nets [$output getNet]
                    }
                }
            }
        }
        set nets $next_nets
    }
    return [list none ""]
}

lassign [split [setting SYNC_STAGE_NAMES]] first_stage
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
    } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match ICG* [[$inst getMaster] getName]]} {
        fail "[$inst getName] is no scan flop"
    }
}
set chained 0
set core_lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
        fail "chain $chain has no scan input"
        continue
    }
    set length 0
    set clocks {}
    set last ""
    lassign [shift_target [$scan_in getNet]] kind target
    while {$kind eq "flop" && $length <= $scan_flops} {
        incr length
        set last $target
        set clock [clock_port [$target findITerm CLK]]
        if {$clock ni $clocks} {
            lappend clocks $clock
        }
        set qn [$target findITerm QN]
        if {[$qn getNet] eq "NULL"} {
            set kind none
            break
        }
        lassign [shift_target [$qn getNet]] kind target
    }
    incr chained $length
    if {$kind ne "port" || $target ne "scan_out\[$chain\]"} {
        fail "chain $chain breaks after $length flops"
        continue
    }
    if {$clocks ne [list [lindex $chain_clocks $chain]]} {
        fail "chain $chain runs in {$clocks}, not [lindex $chain_clocks $chain]"
    }
    if {[string first ".$first_stage" [$last getName]] >= 0} {
        fail "chain $chain ends on the synchronizer stage [$last getName]"
    }
    if {[lindex $chain_clocks $chain] eq "clk_core"} {
        lappend core_lengths $length
    }
    puts "check: chain $chain, $clocks, $length flops"
}
# Every scan enable pin hangs on the scan_en tree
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
set loose 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [driving_port [$inst findITerm SE]] ne "scan_en"} {
        incr loose
    }
}
if {$loose > 0} {
    fail "$loose scan enable pins are not on the scan_en tree"
} else {
    pass "every scan enable pin is on the scan_en tree"
}
if {$chained != $scan_flops} {
    fail "$chained of $scan_flops scan flops are on a chain"
}
if {[llength $core_lengths] == $core_chains} {
    set shortest [tcl::mathfunc::min {*}$core_lengths]
    set longest [tcl::mathfunc::max {*}$core_lengths]
    if {$longest - $shortest > 2} {
        fail "clk_core chains from $shortest to $longest flops"
    } else {
        pass "$chain_count chains, clk_core chains of $shortest to $longest flops"
    }
}

if {$failures > 0} {
    puts "check: $failures failures"
    exit 1
}
puts "check: floorplan and scan pass"
