# Timing view read back at one corner

set corner $::env(CHECK_CORNER)
set library_file [file join $::env(HANDOFF_DIR) kamet_ntl_$corner.lib]
read_lef $::env(CHECK_TECH_LEF)
read_lef [file join $::env(HANDOFF_DIR) kamet_ntl.lef]
read_liberty $library_file

# Check the clock pins
set cell [get_lib_cells -quiet kamet_ntl_$corner/kamet_ntl]
if {[llength $cell] != 1} {
    puts "check: FAIL no cell kamet_ntl in $library_file"
    exit 1
}
puts "check: [llength [get_lib_pins kamet_ntl_$corner/kamet_ntl/*]] pins in $library_file"
foreach clock {clk_core rx_fclk0 rx_fclk1 tx_clk hk_clk} {
    set pin [get_lib_pins -quiet kamet_ntl_$corner/kamet_ntl/$clock]
    if {[llength $pin] != 1 || ![get_property $pin is_clock]} {
        puts "check: FAIL $clock is no clock pin at $corner"
    }
}

# Place the block in a top of its own, every port wired out
set ports {}
set declarations {}
set stream [open [file join $::env(HANDOFF_DIR) kamet_ntl.v]]
while {[gets $stream line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> direction range name]} {
        lappend ports $name
        lappend declarations "  $direction $range$name;"
    } elseif {[regexp {^\s*(wire|assign)\s} $line]} {
        break
    }
}
close $stream
set top_file [file join $::env(CHECK_DIR) handoff_top_$corner.v]
set stream [open $top_file w]
puts $stream "module handoff_top ([join $ports {, }]);"
puts $stream [join $declarations "\n"]
puts $stream "  kamet_ntl u_block ([join [lmap port $ports {string cat .$port ($port)}] {, }]);"
puts $stream "endmodule"
close $stream
read_verilog $top_file
link_design handoff_top

# Check a few arcs
foreach {from to} {clk_core utp_tx_ready clk_core utp_rx_valid hk_clk reg_ack tx_clk tx0_data[0] tx_clk tx_fclk0} {
    set arcs [get_timing_edges -from [get_pins u_block/$from] -to [get_pins u_block/$to]]
    puts "check: arc $from to $to [llength $arcs]"
    if {![llength $arcs]} {
        puts "check: FAIL no arc from $from to $to at $corner"
    }
}

# Measure the latest clock-to-output of each interface. The clocks are
# propagated, so the arrival holds the insertion inside the block.
source [file join [file dirname [info script]] .. constraints kamet_ntl_grade.sdc]
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name tx_clk -period 1371.7 [get_ports tx_clk]
create_clock -name hk_clk -period 10000 [get_ports hk_clk]
set_propagated_clock [all_clocks]
set groups {
    clk_core {utp_tx_ready utp_rx_valid utp_rx_last utp_rx_data* utp_tx_room* utp_link_reset_req}
    tx_clk   {tx0_data* tx0_ctrl* tx1_data* tx1_ctrl*}
    hk_clk   {reg_ack reg_rdata*}
}
dict for {clock patterns} $groups {
    set outputs [get_ports -filter "direction == output" $patterns]
    set_output_delay 0 -clock $clock $outputs
    set latest 0.0
    foreach port $outputs {
        set arrival [get_property $port arrival_max]
        if {$arrival > $latest} {
            set latest $arrival
        }
    }
    puts [format "check: clock_to_output %s %s %.1f over %d outputs" $corner $clock $latest [llength $outputs]]
}
