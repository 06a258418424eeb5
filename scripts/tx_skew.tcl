# Transmit data-to-clock skew at the pins

source [file join [file dirname [info script]] timing_setup.tcl]

set limit 70.0
set failures 0
set rows {}

# Write one lane's report where CHECK_REPORT names a path, with %d for the lane
proc write_report {lane lines} {
    if {![info exists ::env(CHECK_REPORT)] || $::env(CHECK_REPORT) eq ""} {
        return
    }
    set path [format $::env(CHECK_REPORT) $lane]
    set stream [open $path w]
    puts $stream [join $lines "\n"]
    close $stream
    puts "tx_skew: lane $lane report written to $path"
}
set corner [expr {[regexp {_(SS|TT|FF)_} $::env(CHECK_LIBS) -> name] ? $name : "unnamed"}]

foreach lane {0 1} {
    set clock_port [get_ports tx_fclk$lane]
    set clock_late [get_property $clock_port arrival_max_rise]
    set clock_early [get_property $clock_port arrival_min_rise]
    puts [format "tx_skew: lane %d forwarded clock at its pin %.1f to %.1f ps after tx_clk" $lane $clock_early $clock_late]

    # Take late data against the early clock edge and early data against the
    # late one, so that each side of the 70 ps window carries the variation
    set latest -1e9
    set earliest 1e9
    set pins 0
    set table {}
    foreach port [get_ports [list tx${lane}_data* tx${lane}_ctrl*]] {
        set late [expr {[late_arrival $port] - $clock_early}]
        set early [expr {[early_arrival $port] - $clock_late}]
        set latest [expr {max($latest, $late)}]
        set earliest [expr {min($earliest, $early)}]
        incr pins
        puts [format "tx_skew: lane %d %-12s changes %6.1f to %6.1f ps from the clock edge" $lane [get_full_name $port] $early $late]
        lappend table [list [get_full_name $port] [format "%-14s %8.1f %8.1f" [get_full_name $port] $early $late]]
    }

    # Start the lane report with its source, the clock edge and the table of pins
    set report [list "Transmit lane $lane data-to-clock skew at the pins" ""]
    lappend report "Layout [file tail $::env(CHECK_ODB)] with parasitics [file tail $::env(CHECK_SPEF)], $corner corner, 5% OCV."
    lappend report [format "The forwarded clock tx_fclk%d rises at its pin %.1f to %.1f ps after the tx_clk edge." \
        $lane $clock_early $clock_late]
    lappend report "Each pin's changes are timed from that rising edge, in ps: the earliest as early data against"
    lappend report "the late edge, the latest as late data against the early edge. The output delays of the"
    lappend report "constraints play no part."
    lappend report ""
    lappend report [format "%-14s %8s %8s" pin earliest latest]
    foreach row [lsort -dictionary -index 0 $table] {
        lappend report [lindex $row 1]
    }
    lappend report ""
    if {$pins != 18} {
        puts "tx_skew: FAIL lane $lane has $pins pins, not 18"
        record_miss "tx_skew  lane $lane could not be measured ($pins of 18 pins found)"
        incr failures
        lappend report "Result: FAIL, $pins of 18 pins found"
        write_report $lane $report
        continue
    }
    set skew [expr {max($latest, -$earliest)}]
    lappend rows [format "lane %d: %.1f ps (data changes %.1f to %.1f ps from the clock)" $lane $skew $earliest $latest]
    lappend report [format "Skew %.1f ps, the larger side of the changes from %.1f to %.1f ps around the edge." \
        $skew $earliest $latest]
    set verdict [expr {$skew > $limit ? "FAIL" : "PASS"}]
    lappend report [format "Result: %s, skew %.1f ps against a limit of %.0f ps" $verdict $skew $limit]
    write_report $lane $report
    if {$skew > $limit} {
        puts [format "tx_skew: FAIL lane %d skews %.1f ps, above %.0f ps" $lane $skew $limit]
        record_miss [format "tx_skew  %.1f ps on lane %d at SS with OCV, against %.0f ps" $skew $lane $limit]
        incr failures
    } else {
        puts [format "tx_skew: lane %d skews %.1f ps, within %.0f ps" $lane $skew $limit]
    }
}

foreach row $rows {
    puts "FIGURE tx_skew $row"
}
if {$failures > 0} {
    puts "tx_skew: FAIL"
    exit 1
}
puts "tx_skew: PASS"
