# Kamet-NTL functional port budgets

source /opt/signoff/sdc.tcl

# Measure each mean arrival once, because after the tree every call walks
# all registers.
set arrival {}
foreach clock {clk_core rx_fclk0 rx_fclk1 tx_clk hk_clk} {
    dict set arrival $clock [at_mean_arrival $clock]
}

# UTP engine interface
set core_arrival [dict get $arrival clk_core]
set utp_inputs [get_ports -filter "direction == input" utp_*]
set utp_outputs [get_ports -filter "direction == output" utp_*]
set_input_delay {*}$core_arrival -max 340 $utp_inputs
set_input_delay {*}$core_arrival -min 0 $utp_inputs
set_output_delay {*}$core_arrival -max 340 $utp_outputs
set_output_delay {*}$core_arrival -min 0 $utp_outputs

# Register port
set hk_arrival [dict get $arrival hk_clk]
set reg_inputs [get_ports -filter "direction == input" reg_*]
set reg_outputs [get_ports -filter "direction == output" reg_*]
set_input_delay {*}$hk_arrival -max 5000 $reg_inputs
set_input_delay {*}$hk_arrival -min 0 $reg_inputs
set_output_delay {*}$hk_arrival -max 5000 $reg_outputs
set_output_delay {*}$hk_arrival -min 0 $reg_outputs

# Receive lanes
# Lane data is valid from 300 ps before to 300 ps after its clock edge at the
# pins. New data therefore arrives no earlier than 300 ps after the launching
# edge and no later than 300 ps before the next one (1371.7 - 300 = 1071.7).
set_input_delay -clock rx_fclk0 -max 1071.7 [get_ports {rx0_data* rx0_ctrl*}]
set_input_delay -clock rx_fclk0 -min 300 [get_ports {rx0_data* rx0_ctrl*}]
set_input_delay -clock rx_fclk1 -max 1071.7 [get_ports {rx1_data* rx1_ctrl*}]
set_input_delay -clock rx_fclk1 -min 300 [get_ports {rx1_data* rx1_ctrl*}]

# Transmit lanes
# The neighbour captures on the falling edge of the forwarded clock, and data
# must change within 70 ps of its rising edge at the pins. Against the fall
# that follows the launch, the latest change comes half a period less 70 ps
# ahead of it (-max). Against the fall before, the earliest comes half a
# period less 70 ps after it (-min). That checks the window on the launching
# edge with no exception.
set tx_half_period [expr {[get_property [get_clocks tx_fclk0] period] / 2.0}]
set tx_window 70
foreach lane {0 1} {
    set lane_outputs [get_ports "tx${lane}_data* tx${lane}_ctrl*"]
    set_output_delay -clock tx_fclk$lane -clock_fall -max [expr {$tx_half_period - $tx_window}] $lane_outputs
    set_output_delay -clock tx_fclk$lane -clock_fall -min [expr {$tx_window - $tx_half_period}] $lane_outputs
}

# Scan ports at the grade's share of their chain clock
set chain_clocks {clk_core clk_core clk_core clk_core clk_core clk_core clk_core clk_core rx_fclk0 rx_fclk1 tx_clk hk_clk}
for {set chain 0} {$chain < 12} {incr chain} {
    set clock [lindex $chain_clocks $chain]
    set chain_arrival [dict get $arrival $clock]
    set budget [expr {$scan_share * [get_property [get_clocks $clock] period]}]
    set_input_delay {*}$chain_arrival -max $budget [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$chain_arrival -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$chain_arrival -max $budget [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$chain_arrival -min 0 [get_ports "scan_out\[$chain\]"]
}

# Scan enable on the core clock
set scan_en_budget [expr {$scan_share * [get_property [get_clocks clk_core] period]}]
set_input_delay {*}$core_arrival -max $scan_en_budget [get_ports scan_en]
set_input_delay {*}$core_arrival -min 0 [get_ports scan_en]
