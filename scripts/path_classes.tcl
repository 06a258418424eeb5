# Setup paths by class

foreach library $::env(CHECK_LIBS) {
    read_liberty $library
}
read_db $::env(CHECK_ODB)

# Time a routed layout on its tree, and a placed one with ideal clocks
if {[info exists ::env(CHECK_SPEF)]} {
    set ::clock_tree_built 1
    read_sdc $::env(CHECK_SDC)
    set_propagated_clock [all_clocks]
    source $::env(CHECK_RC)
    read_spef $::env(CHECK_SPEF)
    puts "classes: parasitics from $::env(CHECK_SPEF)"
} else {
    read_sdc $::env(CHECK_SDC)
    source $::env(CHECK_RC)
    estimate_parasitics -placement
    puts "classes: placement parasitics"
}

# Apply an edit for the check's bad input
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
    puts "classes: applying $::env(CHECK_EDIT)"
    source $::env(CHECK_EDIT)
}

# Name the class of a path by its start and end
# The first pattern that matches wins, so the narrow classes come first.
set classes {
    crossing      {}
    sram_clock_gate {g_clock_gate\.u_clock_gate\.u_cell/ENA$}
    utp_port      {^utp_}
    sram_read     {u_bank_row\.(g_port\[[0-9]+\]\.g_read|port_read|group_data|g_group\[[0-9]+\]\.(bank_data|g_port\[[0-9]+\]\.g_read))|u_macro/}
    reassembly    {^u_rx_path\.u_(reassembly|write_buffer)}
    grant_loop    {^u_tx_path\.u_arbiter\.}
    credit_unit   {^u_tx_path\.u_credit\.}
    configuration {^u_(config|reg_port)\.}
    scan_enable   {^scan_en$}
    scan_port     {^scan_(in|out)\[}
    transmit_lane {^(tx[01]_|u_lane_transmit\.)}
    receive_lane  {^(rx[01]_|u_capture[01]\.)}
    spare         {^spare_[0-9]+_}
}
proc path_class {start end start_clock end_clock} {
    global classes
    if {$start_clock eq "tx_clk" && [string match tx_fclk* $end_clock]} {
        return transmit_lane
    }
    if {$start_clock ne "" && $end_clock ne "" && $start_clock ne $end_clock} {
        return crossing
    }
    foreach {class pattern} $classes {
        if {$pattern eq ""} {
            continue
        }
        if {[regexp $pattern $end] || [regexp $pattern $start]} {
            return $class
        }
    }
    regexp {^(u_[a-z_]+(\.u_[a-z_]+)?)} $end unit
    if {[info exists unit]} {
        return "other:$unit"
    }
    return other
}

# Name a path's clock, or give an empty name where it has none
proc clock_name {clock} {
    if {$clock eq ""} {
        return ""
    }
    return [get_full_name $clock]
}

# Take the worst path to every endpoint, and count those that fail
set paths [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 -slack_max 1e9]
puts "classes: [llength $paths] endpoints timed"
if {[llength $paths] == 0} {
    puts "classes: FAIL no paths timed in $::env(CHECK_ODB)"
    exit 1
}
set counts [dict create]
set worst [dict create]
set example [dict create]
set unclassed {}
foreach path $paths {
    set slack [get_property $path slack]
    set start_pin [get_property $path startpoint]
    set end_pin [get_property $path endpoint]
    set start [get_full_name $start_pin]
    set end [get_full_name $end_pin]
    # The raw resets are inputs with a max delay and no clock, so their
    # paths have no start clock and are classed by their names.
    set start_clock [clock_name [get_property $path startpoint_clock]]
    set end_clock [clock_name [get_property $path endpoint_clock]]
    set class [path_class $start $end $start_clock $end_clock]
    if {$class eq "other"} {
        lappend unclassed [list $slack "$start -> $end"]
    }
    foreach bound {0 -25 -50} {
        if {$slack < $bound} {
            dict incr counts "$class $bound"
        }
    }
    if {![dict exists $worst $class] || $slack < [dict get $worst $class]} {
        dict set worst $class $slack
        dict set example $class "$start -> $end"
    }
}

# Report the classes, worst first
set order [lsort -real -stride 2 -index 1 [dict get $worst]]
puts [format "%-32s %9s %7s %7s %7s  %s" class worst_ps "<0" "<-25" "<-50" "worst path"]
foreach {class slack} $order {
    set row {}
    foreach bound {0 -25 -50} {
        lappend row [expr {[dict exists $counts "$class $bound"] ? [dict get $counts "$class $bound"] : 0}]
    }
    puts [format "%-32s %9.1f %7d %7d %7d  %s" $class $slack {*}$row [dict get $example $class]]
}

# Count cells by threshold voltage, taps and fill aside
set vt_counts [dict create RVT 0 LVT 0 SLVT 0]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    set name [$master getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        continue
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
        dict incr vt_counts [dict get {R RVT L LVT SL SLVT} $flavour]
    }
}
set total [tcl::mathop::+ {*}[dict values $vt_counts]]
foreach {vt count} $vt_counts {
    puts [format "classes: %-4s %6d cells, %5.1f%%" $vt $count [expr {100.0 * $count / $total}]]
}

# Fail on every path that no pattern or unit classes
if {[llength $unclassed] > 0} {
    foreach path [lsort -real -index 0 $unclassed] {
        puts [format "classes: no class for %s, slack %.1f ps" [lindex $path 1] [lindex $path 0]]
    }
    puts "classes: FAIL [llength $unclassed] of [llength $paths] endpoints in no class"
    exit 1
}
puts "classes: PASS, every path in a class"
