# Receive data-to-clock spread at the capture flops

source [file join [file dirname [info script]] timing_setup.tcl]

set limit 60.0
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
    puts "rx_spread: lane $lane report written to $path"
}
set corner [expr {[regexp {_(SS|TT|FF)_} $::env(CHECK_LIBS) -> name] ? $name : "unnamed"}]

foreach lane {0 1} {
    set clock_port [get_ports rx_fclk$lane]
    set worst_late -1e9
    set best_early 1e9
    set nominal {}
    set flops 0
    set table {}
    foreach port [get_ports [list rx${lane}_data* rx${lane}_ctrl*]] {
        set name [get_full_name $port]
        set ends [get_pins -quiet [get_fanout -from $port -endpoints_only -flat]]
        set data_pins [lsearch -all -inline -glob [lmap pin $ends {get_full_name $pin}] */D]
        if {[llength $data_pins] != 1} {
            puts "rx_spread: $name reaches [llength $data_pins] flop data pins, not one"
            incr failures
            continue
        }
        set data_pin [get_pins [lindex $data_pins 0]]
        set flop [get_cells -of_objects $data_pin]
        set clock_pin [get_pins "[get_full_name $flop]/CLK"]

        # Time the data from the lane pin and the clock from its own pin
        set data_late [expr {[late_arrival $data_pin] - [late_arrival $port]}]
        set data_early [expr {[early_arrival $data_pin] - [early_arrival $port]}]
        set clock_late [expr {[get_property $clock_pin arrival_max_rise] - [get_property $clock_port arrival_max_rise]}]
        set clock_early [expr {[get_property $clock_pin arrival_min_rise] - [get_property $clock_port arrival_min_rise]}]

        # Late data meets the early clock at one side of the window, early
        # data the late clock at the other
        set worst_late [expr {max($worst_late, $data_late - $clock_early)}]
        set best_early [expr {min($best_early, $data_early - $clock_late)}]
        lappend nominal [expr {$data_late - $clock_late}]
        incr flops
        puts [format "rx_spread: lane %d %-12s data %6.1f to %6.1f ps, clock %6.1f to %6.1f ps at %s" \
            $lane $name $data_early $data_late $clock_early $clock_late [get_full_name $flop]]
        lappend table [list $name [format "%-14s %-36s %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" \
            $name [get_full_name $flop] $data_early $data_late $clock_early $clock_late \
            [expr {$data_early - $clock_late}] [expr {$data_late - $clock_early}]]]
    }

    # Start the lane report with its source and the table of capture flops
    set report [list "Receive lane $lane data-to-clock spread at the capture flops" ""]
    lappend report "Layout [file tail $::env(CHECK_ODB)] with parasitics [file tail $::env(CHECK_SPEF)], $corner corner, 5% OCV."
    lappend report "Data arrivals count from the lane pin to the flop's data pin, clock arrivals from rx_fclk$lane to the"
    lappend report "flop's clock pin, in ps. The difference is data less clock: early data against the late clock, and"
    lappend report "late data against the early clock."
    lappend report ""
    lappend report [format "%-14s %-36s %8s %8s %8s %8s %8s %8s" pin "capture flop" "data" "data" "clock" "clock" "diff" "diff"]
    lappend report [format "%-14s %-36s %8s %8s %8s %8s %8s %8s" "" "" early late early late low high]
    foreach row [lsort -dictionary -index 0 $table] {
        lappend report [lindex $row 1]
    }
    lappend report ""
    if {$flops != 18} {
        puts "rx_spread: FAIL lane $lane has $flops capture flops, not 18"
        incr failures
        record_miss "rx_spread  lane $lane could not be measured ($flops of 18 capture flops found)"
        lappend report "Result: FAIL, $flops of 18 capture flops found"
        write_report $lane $report
        continue
    }
    set spread [expr {$worst_late - $best_early}]
    set nominal_spread [expr {[tcl::mathfunc::max {*}$nominal] - [tcl::mathfunc::min {*}$nominal]}]
    lappend rows [format "lane %d: %.1f ps with OCV, %.1f ps with late delays alone" $lane $spread $nominal_spread]
    lappend report [format "Spread %.1f ps with OCV (highest diff high less lowest diff low), %.1f ps with late delays alone." \
        $spread $nominal_spread]
    set verdict [expr {$spread > $limit ? "FAIL" : "PASS"}]
    lappend report [format "Result: %s, spread %.1f ps against a limit of %.0f ps" $verdict $spread $limit]
    write_report $lane $report
    if {$spread > $limit} {
        puts [format "rx_spread: FAIL lane %d spreads %.1f ps, above %.0f ps" $lane $spread $limit]
        record_miss [format "rx_spread  %.1f ps on lane %d at SS with OCV, against %.0f ps" $spread $lane $limit]
        incr failures
    } else {
        puts [format "rx_spread: lane %d spreads %.1f ps, within %.0f ps" $lane $spread $limit]
    }
}

foreach row $rows {
    puts "FIGURE rx_spread $row"
}
if {$failures > 0} {
    puts "rx_spread: FAIL"
    exit 1
}
puts "rx_spread: PASS"
