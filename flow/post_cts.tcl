# After the clock tree

set block [ord::get_db_block]

# Return the clock port behind a net through buffers and an even number
# of inverters, or nothing if a clock gate or other logic lies between
proc plain_clock_port {net} {
    set inverted 0
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [expr {$inverted ? "" : [$bterm getName]}]
            }
        }
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[string match INV* $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![string match BUF* $master]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# Collect the ungated register leaf nets of each clock port, at their flops
set leaves [dict create]
set port_of_net [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
        continue
    }
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
        continue
    }
    set net [$pin getNet]
    set name [$net getName]
    if {![dict exists $port_of_net $name]} {
        dict set port_of_net $name [plain_clock_port $net]
    }
    set port [dict get $port_of_net $name]
    if {$port ne ""} {
        lassign [$inst getLocation] x y
        dict lappend leaves $port [list $x $y $net]
    }
}

# Hang each SRAM clock pin on the parent of an ungated register leaf of its
# own clock, the parent whose buffer is nearest the pin, through a buffer
# placed beside the pin. The SRAM clock pin loads as much as 40 flops, so on
# a leaf itself it would slow that leaf and clock the SRAM 20 to 30 ps after
# the flops. The buffer is a strong one, because copies of the leaf buffers
# took 45 to 60 ps to drive the pin and clocked the SRAMs last of all.
# Repair must keep the buffers at full size, because a downsized one gave
# its SRAM a 63 ps clock edge.
proc driver_of {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            return [$pin getInst]
        }
    }
    return ""
}
set parents [dict create]
dict for {port entries} $leaves {
    foreach entry $entries {
        set leaf_buffer [driver_of [lindex $entry 2]]
        if {$leaf_buffer eq "" || [$leaf_buffer findITerm A] eq "NULL"} {
            continue
        }
        set parent [[$leaf_buffer findITerm A] getNet]
        set parent_buffer [driver_of $parent]
        if {$parent_buffer eq ""} {
            continue
        }
        lassign [$parent_buffer getLocation] parent_x parent_y
        dict set parents $port [$parent getName] [list $parent $parent_x $parent_y [[$leaf_buffer getMaster] getName]]
    }
}
set hung 0
set sram_buffers {}
set dbu [$block getDefUnits]
foreach entry $::sram_clock_pins {
    lassign $entry pin root
    set port [lindex [$root getBTerms] 0]
    if {$port eq ""} {
        utl::error FLW 951 "SRAM clock net [$root getName] is not a port"
    }
    lassign [$pin getAvgXY] found x y
    set best ""
    set best_distance 1e30
    dict for {name candidate} [dict get $parents [$port getName]] {
        lassign $candidate parent parent_x parent_y master
        set distance [expr {abs($parent_x - $x) + abs($parent_y - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $candidate
        }
    }
    lassign $best parent parent_x parent_y master
    $pin connect $parent
    set sram [$pin getInst]
    lappend sram_buffers [insert_buffer -buffer_cell $::env(SRAM_CLOCK_BUFFER) \
        -load_pins [get_pins [$sram getName]/[[$pin getMTerm] getName]] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name sram_clock_buffer -net_name sram_clock]
    incr hung
}
set_dont_touch $sram_buffers
puts "Clock tree: $hung SRAM clock pins hung on the register tree"

# Hang each SRAM clock gate on the register tree of its own clock. The gate
# stands beside its SRAM and drives the SRAM clock pin through the strong
# buffer, since its own small cell would give the pin a slow edge and clock
# the SRAM late. The gate is fed by a buffer of its own placed at a tree
# buffer (its tap), so that the wire to the gate loads no tree net: hung on
# the tree nets themselves, the wires to the 40 gates slowed the registers
# below them by up to 30 ps. Feed buffer, gate and SRAM buffer are three
# stages, so each gate starts at the tap nearest its SRAM among the tree
# buffers SRAM_GATE_LEVELS levels above a register leaf net, and is then
# balanced (below, once the constraints are read again).
# Taps are collected for every level up to SRAM_GATE_MAX_LEVELS, which the
# balancing uses.
set level_taps [dict create]
if {[llength $::sram_clock_gates]} {
    dict for {port entries} $leaves {
        foreach entry $entries {
            set net [lindex $entry 2]
            for {set level 1} {$level <= $::env(SRAM_GATE_MAX_LEVELS)} {incr level} {
                set tap [driver_of $net]
                if {$tap eq "" || [$tap findITerm A] eq "NULL"} {
                    break
                }
                set net [[$tap findITerm A] getNet]
                if {[driver_of $net] eq ""} {
                    break
                }
                lassign [$tap getLocation] tap_x tap_y
                dict set level_taps $port [$tap getName] [list $net $tap_x $tap_y $level]
            }
        }
    }
}
set gated 0
set sram_gates {}
set sram_gate_insts {}
set sram_gate_feeds {}
foreach entry $::sram_clock_gates {
    lassign $entry pin gate root
    set port [lindex [$root getBTerms] 0]
    if {$port eq "" || ![dict exists $level_taps [$port getName]]} {
        utl::error FLW 952 "SRAM clock gate [$gate getName] was on net [$root getName], which is no clock port with a register tree"
    }
    lassign [$pin getAvgXY] found x y
    set best ""
    set best_distance 1e30
    dict for {name candidate} [dict get $level_taps [$port getName]] {
        lassign $candidate net tap_x tap_y level
        set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
        if {$level == $::env(SRAM_GATE_LEVELS) && $distance < $best_distance} {
            set best_distance $distance
            set best $candidate
        }
    }
    lassign $best net tap_x tap_y
    [$gate findITerm CLK] connect $net
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    insert_buffer -buffer_cell $::env(SRAM_GATE_FEED_BUFFER) -load_pins [get_pins [$gate getName]/CLK] \
        -location [list [expr {$tap_x / double($dbu)}] [expr {$tap_y / double($dbu)}]] \
        -buffer_name sram_gate_feed -net_name sram_gate_feed
    lappend sram_gate_feeds [driver_of [[$gate findITerm CLK] getNet]]
    set sram [$pin getInst]
    lappend sram_buffers [insert_buffer -buffer_cell $::env(SRAM_CLOCK_BUFFER) \
        -load_pins [get_pins [$sram getName]/[[$pin getMTerm] getName]] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name sram_clock_buffer -net_name sram_clock]
    lappend sram_gates [get_cells -of_objects [get_pins [$gate getName]/CLK]]
    lappend sram_gate_insts $gate
    incr gated
}
if {$gated} {
    set_dont_touch $sram_buffers
    puts "Clock tree: $gated SRAM clock gates hung $::env(SRAM_GATE_LEVELS) levels above the register leaves, each with a feed buffer and its SRAM's buffer"
}

# Drive each lane's capture flops from one buffer at their centre, straight
# from the lane clock port
set capture_buffers {}
dict for {lane entries} $::capture_clock_pins {
    set port [$block findBTerm $lane]
    set sum_x 0
    set sum_y 0
    set loads {}
    foreach entry $entries {
        lassign $entry pin original
        $pin connect [$port getNet]
        lassign [[$pin getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
        lappend loads [get_pins [[$pin getInst] getName]/CLK]
    }
    set count [llength $entries]
    set location [list [expr {$sum_x / double($count * $dbu)}] [expr {$sum_y / double($count * $dbu)}]]
    lappend capture_buffers [insert_buffer -buffer_cell $::env(RX_CAPTURE_BUFFER) -load_pins $loads \
        -location $location -buffer_name ${lane}_capture -net_name ${lane}_capture]
    puts "Clock tree: $count capture flops of $lane on a branch of their own"
}
set_dont_touch $capture_buffers

# Give the clock trunks double spacing on M6 and M7. The layers' width
# table has no double width (0.064 um), and the router tapers a rule with
# such a width to the least width along its whole run, dropping its spacing
# too. The nets at the registers keep the default rule, because they reach
# the pins on the lower layers.
create_ndr -name clock_trunk -spacing {M6:M7 *2}
set trunks 0
foreach port [$block getBTerms] {
    if {[$port getIoType] ne "INPUT" || [$port getNet] eq "NULL" || [$port getName] ni $::env(CLOCK_PORTS)} {
        continue
    }
    set front [list [$port getNet]]
    while {[llength $front]} {
        set next_front {}
        foreach net $front {
            set leaf 0
            set outputs {}
            foreach pin [$net getITerms] {
                if {[$pin isOutputSignal]} {
                    continue
                }
                set inst [$pin getInst]
                set master [$inst getMaster]
                # An SRAM clock gate hangs on a trunk net, which keeps its
                # rule; its own short nets keep the default one
                if {$inst in $sram_gate_insts} {
                    continue
                }
                if {[$master isBlock] || [$master isSequential]} {
                    set leaf 1
                    continue
                }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend outputs [$output getNet]
                    }
                }
            }
            if {!$leaf} {
                assign_ndr -ndr clock_trunk -net [$net getName]
                incr trunks
            }
            lappend next_front {*}$outputs
        }
        set front $next_front
    }
}
puts "Clock tree: $trunks trunk nets on the double rule"

# Read the constraints again, so that the port budgets count from the mean
# clock arrival of the built tree
set ::clock_tree_built 1
source $::env(CLOCKED_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Balance the SRAM clock gates against the registers at the slow corner.
# Each SRAM's clock lies a delay behind its tap: the feed buffer, its wire
# to the gate, the gate and the SRAM buffer (about 70 ps), and the tree's
# upper levels part from each other by tens of ps. So each feed buffer
# moves to the tap, within SRAM_GATE_RADIUS_UM of its SRAM and at most
# SRAM_GATE_MAX_LEVELS above a register leaf, whose arrival plus that
# delay comes nearest the registers' mean arrival. The delay is the one
# measured at the current tap, corrected for the length of the feed wire
# by the slope of delay on feed length over all 40 SRAMs. Each round starts
# from the delays that the one before gives.
proc late_rise {pin} {
    return [get_property [get_pins $pin] arrival_max_rise]
}
proc sram_arrival {pin} {
    return [late_rise [[$pin getInst] getName]/[[$pin getMTerm] getName]]
}
if {[llength $::sram_clock_gates]} {
    set register_sum 0.0
    set register_count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
            continue
        }
        set pin [$inst findITerm CLK]
        if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
            continue
        }
        set sta_pin [get_pins [$inst getName]/CLK]
        set clocks [get_property $sta_pin clocks]
        if {[llength $clocks] != 1 || [get_property [lindex $clocks 0] full_name] ne "clk_core"} {
            continue
        }
        set register_sum [expr {$register_sum + [get_property $sta_pin arrival_max_rise]}]
        incr register_count
    }
    set target [expr {$register_sum / $register_count}]
    puts [format "Clock tree: SRAM clock gates balanced against the mean register arrival of %.1f ps (%d registers)" \
        $target $register_count]
    set radius [expr {$::env(SRAM_GATE_RADIUS_UM) * $dbu}]
    for {set round 1} {$round <= $::env(SRAM_GATE_ROUNDS)} {incr round} {
        # Delay behind each tap, and its slope on the feed wire's length
        set rows {}
        foreach entry $::sram_clock_gates feed $sram_gate_feeds {
            lassign $entry pin gate root
            lassign [$pin getAvgXY] found x y
            lassign [$feed getLocation] feed_x feed_y
            set length [expr {(abs($feed_x - $x) + abs($feed_y - $y)) / double($dbu)}]
            set behind [expr {[sram_arrival $pin] - [late_rise [$feed getName]/A]}]
            lappend rows [list $length $behind]
        }
        set n [llength $rows]
        set sum_l 0.0
        set sum_b 0.0
        foreach row $rows {
            set sum_l [expr {$sum_l + [lindex $row 0]}]
            set sum_b [expr {$sum_b + [lindex $row 1]}]
        }
        set mean_l [expr {$sum_l / $n}]
        set mean_b [expr {$sum_b / $n}]
        set covariance 0.0
        set variance 0.0
        foreach row $rows {
            set covariance [expr {$covariance + ([lindex $row 0] - $mean_l) * ([lindex $row 1] - $mean_b)}]
            set variance [expr {$variance + ([lindex $row 0] - $mean_l) ** 2}]
        }
        set slope [expr {$variance > 0 ? max(0.0, $covariance / $variance) : 0.0}]
        set errors {}
        set moved 0
        foreach entry $::sram_clock_gates feed $sram_gate_feeds row $rows {
            lassign $entry pin gate root
            lassign $row length behind
            set port [[lindex [$root getBTerms] 0] getName]
            lassign [$pin getAvgXY] found x y
            set current_error [expr {abs([sram_arrival $pin] - $target)}]
            lappend errors [expr {[sram_arrival $pin] - $target}]
            set best ""
            set best_error 1e30
            dict for {name candidate} [dict get $level_taps $port] {
                lassign $candidate net tap_x tap_y level
                set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
                if {$distance > $radius} {
                    continue
                }
                set predicted [expr {[late_rise $name/A] + $behind + $slope * ($distance / double($dbu) - $length)}]
                set error [expr {abs($predicted - $target)}]
                if {$error < $best_error} {
                    set best_error $error
                    set best $candidate
                }
            }
            set here [list [[$feed findITerm A] getNet] {*}[$feed getLocation]]
            if {$best ne "" && [lrange $best 0 2] ne $here && $best_error < $current_error - 2.0} {
                lassign $best net tap_x tap_y
                [$feed findITerm A] disconnect
                [$feed findITerm A] connect $net
                $feed setLocation $tap_x $tap_y
                incr moved
            }
        }
        puts [format "Clock tree: balancing round %d: SRAM clock from %+.1f to %+.1f ps of the register mean before it, %.2f ps per um of feed wire, %d feed buffers moved" \
            $round [tcl::mathfunc::min {*}$errors] [tcl::mathfunc::max {*}$errors] $slope $moved]
        estimate_parasitics -placement
    }
    set errors {}
    foreach entry $::sram_clock_gates {
        lappend errors [expr {[sram_arrival [lindex $entry 0]] - $target}]
    }
    puts [format "Clock tree: SRAM clock from %+.1f to %+.1f ps of the register mean after balancing" \
        [tcl::mathfunc::min {*}$errors] [tcl::mathfunc::max {*}$errors]]
    set_dont_touch [concat $sram_gates [get_cells -of_objects [get_pins -of_objects [get_nets sram_gate_feed*] -filter "direction == output"]]]
}
report_clock_latency
report_clock_skew

# Delay each forwarded clock until its lane data sits in the middle of the
# window at the slow corner. The clock reaches its pin through two tree
# buffers and the port buffer, about 70 ps ahead of data that also passes
# the launch flop and two cells. The new buffers are kept from repair,
# which must not treat a clock as data.
proc window_slacks {ports} {
    set setup [get_property [lindex [find_timing_paths -path_delay max -scenes slow -to $ports] 0] slack]
    set hold [get_property [lindex [find_timing_paths -path_delay min -scenes slow -to $ports] 0] slack]
    return [list $setup $hold]
}
foreach {clock lane} {tx_fclk0 tx0 tx_fclk1 tx1} {
    set ports [get_ports [list ${lane}_data* ${lane}_ctrl*]]
    set port [$block findBTerm $clock]
    lassign [window_slacks $ports] setup hold
    set added 0
    set delays {}
    while {$setup < $hold - $::env(FORWARD_DELAY_STEP) && $added < 8} {
        set buffer [insert_buffer -buffer_cell $::env(FORWARD_DELAY_CELL) -net [[$port getNet] getName] \
            -buffer_name ${clock}_delay -net_name ${clock}_delayed]
        lappend delays $buffer
        incr added
        estimate_parasitics -placement
        lassign [window_slacks $ports] setup hold
    }
    set port_buffer [get_cells -of_objects [get_pins -of_objects [get_nets [[$port getNet] getName]] -filter "direction == output"]]
    set_dont_touch [concat $port_buffer $delays]
    puts [format "Clock tree: %s delayed by %d buffers, window slack %.1f ps late and %.1f ps early" \
        $clock $added $setup $hold]
}

# Keep the spare flops from repair once the tree holds them. The tree
# builder stops on a flop that is already kept, so the spare gates alone
# are kept from the start.
set spare_flops 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 1
        incr spare_flops
    }
}
if {$spare_flops} {
    puts "Clock tree: $spare_flops spare flops kept from repair"
}

# Repair setup at the slow corner and hold at both
repair_timing_helper
detailed_placement
