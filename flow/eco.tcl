# Routed design ECO

# Load the routed design at both corners
set_thread_count $::env(ECO_THREADS)
define_corners slow fast
foreach library $::env(SLOW_ECO_LIBS) {
    read_liberty -corner slow $library
}
foreach library $::env(FAST_ECO_LIBS) {
    read_liberty -corner fast $library
}
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]

set ::clock_tree_built 1
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(ECO_RC)
set_dont_use $::env(DONT_USE_CELLS)

# Time the routed wires
proc extract_and_report {label} {
    extract_parasitics -ext_model_file $::env(ECO_RCX_RULES) -for_timing
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    puts [format "ECO: $::env(ECO_MODE) %s, worst setup slack %.1f ps, worst hold slack %.1f ps" $label $setup $hold]
    return [list $setup $hold]
}
lassign [extract_and_report "routed"] setup hold

# Stop here when the routed design meets its margins in this mode
set repair_setup [expr {"setup" in [split $::env(ECO_REPAIR) ,]}]
if {(!$repair_setup || $setup >= $::env(ECO_SETUP_MARGIN)) && $hold >= $::env(ECO_HOLD_MARGIN)} {
    puts "ECO: nothing to repair"
    global_connect
    write_db $::env(ECO_OUTPUT)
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
    repair_timing -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
} else {
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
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
puts "ECO: [dict size $touched] nets touched, $cleared wires cleared"

# Route the changes, fill the rows again and join the new cells to the supplies
global_route -end_incremental
detailed_route -output_drc $::env(ECO_DRC_REPORT) -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

extract_and_report "after the ECO"
write_db $::env(ECO_OUTPUT)
