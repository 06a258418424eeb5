# Routed repair stage

# Load the routed design at both corners
set_thread_count $::env(REPAIR_THREADS)
define_corners slow fast
foreach library $::env(SLOW_REPAIR_LIBS) {
    read_liberty -corner slow $library
}
foreach library $::env(FAST_REPAIR_LIBS) {
    read_liberty -corner fast $library
}
read_db $::env(REPAIR_INPUT)
set block [ord::get_db_block]

set ::clock_tree_built 1
source $::env(REPAIR_SDC)
set_propagated_clock [all_clocks]
source $::env(REPAIR_RC)
set_dont_use $::env(DONT_USE_CELLS)

# Time the routed wires
proc extract_and_report {label} {
    extract_parasitics -ext_model_file $::env(REPAIR_RCX_RULES) -for_timing
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    puts [format "repair: $::env(REPAIR_MODE) %s, worst setup slack %.1f ps, worst hold slack %.1f ps" $label $setup $hold]
    return [list $setup $hold]
}
lassign [extract_and_report "routed"] setup hold

# Centre each transmit lane's data in its window again on the routed
# wires. The tree hook centres it on estimated wires, and routing moved
# the data up to one delay step late. Each step of the delay cell moves the
# two slacks apart by twice its delay.
set centred 0
if {$::env(REPAIR_MODE) eq "func"} {
    foreach {clock lane} {tx_fclk0 tx0 tx_fclk1 tx1} {
        set ports [get_ports [list ${lane}_data* ${lane}_ctrl*]]
        set late [get_property [lindex [find_timing_paths -path_delay max -corner slow -to $ports] 0] slack]
        set early [get_property [lindex [find_timing_paths -path_delay min -corner slow -to $ports] 0] slack]
        set steps [expr {int(round(($early - $late) / (2.0 * $::env(FORWARD_DELAY_STEP))))}]
        for {set step 0} {$step < $steps} {incr step} {
            set port_net [get_nets [[[$block findBTerm $clock] getNet] getName]]
            set driver [get_cells -of_objects [get_pins -of_objects $port_net -filter "direction == output"]]
            unset_dont_touch $driver
            set delay [insert_buffer -buffer_cell $::env(FORWARD_DELAY_CELL) -net [get_full_name $port_net] \
                -buffer_name ${clock}_delay -net_name ${clock}_delayed]
            set_dont_touch [list $driver $delay]
            incr centred
        }
        puts [format "repair: %s window slack %.1f ps late and %.1f ps early, %d more delay cells" \
            $clock $late $early [expr {max($steps, 0)}]]
    }
}

# Stop here when the routed design meets its margins in this mode
set repair_setup [expr {"setup" in [split $::env(REPAIR_REPAIR) ,]}]
if {$centred == 0 && (!$repair_setup || $setup >= $::env(REPAIR_SETUP_MARGIN)) && $hold >= $::env(REPAIR_HOLD_MARGIN)} {
    puts "repair: nothing to repair"
    global_connect
    write_db $::env(REPAIR_OUTPUT)
    exit
}

# Note each cell's master, place and nets before the edit
set before [dict create]
foreach inst [$block getInsts] {
    set nets {}
    foreach pin [$inst getITerms] {
        if {[$pin getNet] ne "NULL" && [[$pin getNet] getSigType] ni {POWER GROUND}} {
            lappend nets [[$pin getNet] getName]
        }
    }
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
}

# Repair on the extracted wires, then legalize the new and resized cells
remove_fillers
global_route -start_incremental
repair_design
if {$repair_setup} {
    repair_timing -setup_margin $::env(REPAIR_SETUP_MARGIN) -hold_margin $::env(REPAIR_HOLD_MARGIN) -verbose
} else {
    repair_timing -hold -hold_margin $::env(REPAIR_HOLD_MARGIN) -verbose
}
detailed_placement

# Take the wires off every net whose pins were added, resized or moved, so
# that the router draws them again
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [lrange [dict get $before $name] 0 2] eq $now} {
        continue
    }
    foreach pin [$inst getITerms] {
        if {[$pin getNet] ne "NULL" && [[$pin getNet] getSigType] ni {POWER GROUND}} {
            dict set touched [[$pin getNet] getName] 1
        }
    }
}
dict for {name entry} $before {
    if {[$block findInst $name] eq "NULL"} {
        foreach net [lindex $entry 3] {
            dict set touched $net 1
        }
    }
}
set cleared 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
    }
}
puts "repair: [dict size $touched] nets touched, $cleared wires cleared"

# Route the changes, fill the rows again and join the new cells to the supplies
global_route -end_incremental
detailed_route -output_drc $::env(REPAIR_DRC_REPORT) -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

extract_and_report "after the repair"
write_db $::env(REPAIR_OUTPUT)
