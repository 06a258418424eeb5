# Scan chain stitching by location

source [file join [file dirname [info script]] trace.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set buffer_master [$db findMaster $::env(SCAN_BUFFER)]

# Return the net on an output pin, making one if the pin is open
proc output_net {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]_scan"]
        $iterm connect $net
    }
    return $net
}

# Make a placed buffer at an instance's place and return it
proc scan_buffer {name master near} {
    set buffer [odb::dbInst_create [ord::get_db_block] $master $name]
    lassign [$near getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

# Remove a tie cell, or a buffer behind one, that drives nothing any more
proc remove_dangling {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver ""
        set loads 0
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            } else {
                incr loads
            }
        }
        if {$loads > 0 || $driver eq ""} {
            return
        }
        set input [$driver findITerm A]
        set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $next
    }
}

# Group the scan flops by clock domain. A synchronizer's first stage goes
# with its second stage as one unit, so that its output reaches nothing else.
lassign $::env(SYNC_STAGE_NAMES) first_stage second_stage
set by_register [dict create]
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict set by_register [regsub {\$[^.]*$} [$inst getName] {}] $inst
    }
}
set second_of [dict create]
dict for {register inst} $by_register {
    if {[string first ".$first_stage" $register] < 0} {
        continue
    }
    set partner [string map [list ".$first_stage" ".$second_stage"] $register]
    if {[dict exists $by_register $partner]} {
        dict set second_of $inst [dict get $by_register $partner]
    }
}
set seconds [dict create]
foreach second [dict values $second_of] {
    dict set seconds $second 1
}
set units [dict create]
dict for {register inst} $by_register {
    if {[dict exists $seconds $inst]} {
        continue
    }
    set port [clock_port [$inst findITerm CLK]]
    if {$port eq ""} {
        utl::error FLW 941 "No clock port found for [$inst getName]"
    }
    set members [list $inst]
    if {[dict exists $second_of $inst]} {
        lappend members [dict get $second_of $inst]
    }
    lassign [$inst getLocation] x y
    dict lappend units $port [list $x $y $members]
}
puts "Scan: [dict size $second_of] synchronizer stages kept with their second stage"

# Split each domain into its chains by height, then run each chain east
# along its lower half and back west along its upper half, so that both of
# its ends lie near the scan ports on the west edge
set chains {}
set chain_clocks $::env(SCAN_CHAIN_CLOCKS)
foreach port [lsort -unique $chain_clocks] {
    set indexes [lsearch -all -exact $chain_clocks $port]
    if {![dict exists $units $port]} {
        utl::error FLW 942 "No scan flops in the domain of $port"
    }
    set domain [lsort -integer -index 1 [dict get $units $port]]
    set total 0
    foreach unit $domain {
        incr total [llength [lindex $unit 2]]
    }
    set start 0
    set counted 0
    foreach chain $indexes part [lsearch -all $indexes *] {
        set target [expr {round($total * ($part + 1.0) / [llength $indexes])}]
        set group {}
        while {$start < [llength $domain] && $counted < $target} {
            set unit [lindex $domain $start]
            lappend group $unit
            incr counted [llength [lindex $unit 2]]
            incr start
        }
        set half [expr {[llength $group] / 2}]
        set outward [lsort -integer -index 0 [lrange $group 0 [expr {$half - 1}]]]
        set inward [lsort -integer -decreasing -index 0 [lrange $group $half end]]
        set flops {}
        foreach unit [concat $outward $inward] {
            lappend flops {*}[lindex $unit 2]
        }
        dict set chains $chain $flops
    }
}

# Stitch each chain from its scan input, through a port buffer, to its scan output
foreach chain [lsort -integer [dict keys $chains]] {
    set flops [dict get $chains $chain]
    set first [lindex $flops 0]
    set last [lindex $flops end]

    # Feed the first flop from the scan input
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set in_net [$scan_in getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $in_net
    }
    set buffer [scan_buffer "scan_in_buffer_$chain" $buffer_master $first]
    [$buffer findITerm A] connect $in_net
    [$first findITerm SI] connect [output_net [$buffer findITerm Y]]

    # Shift from each flop into the next
    for {set k 1} {$k < [llength $flops]} {incr k} {
        set from [lindex $flops [expr {$k - 1}]]
        [[lindex $flops $k] findITerm SI] connect [output_net [$from findITerm QN]]
    }

    # Drive the scan output from the last flop in place of its tie
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$scan_out getNet]
    if {$old_net ne "NULL"} {
        $scan_out disconnect
        remove_dangling $old_net
    }
    set buffer [scan_buffer "scan_out_buffer_$chain" $buffer_master $last]
    [$buffer findITerm A] connect [output_net [$last findITerm QN]]
    set out_net [odb::dbNet_create $block "scan_out_$chain"]
    [$buffer findITerm Y] connect $out_net
    $scan_out connect $out_net

    puts [format "Scan: chain %2d, %s, %5d flops, from %s to %s" $chain [lindex $chain_clocks $chain] \
        [llength $flops] [$first getName] [$last getName]]
}

# Rename a tie net left with a scan output's name
# Buffer removal can leave all the scan outputs' ties on one net with the
# first output's name, which keeps other loads where the RTL reuses the
# constant. In the final DEF such a net reads as a second driver of the
# port.
foreach chain [lsort -integer [dict keys $chains]] {
    set tie_net [$block findNet "scan_out\[$chain\]"]
    if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
        $tie_net rename "scan_out_tie_$chain"
        puts "Scan: tie net of scan_out\[$chain\] renamed scan_out_tie_$chain"
    }
}

# Join the new port buffers to the supplies
global_connect
