# Kamet-NTL crossings and raw resets

source [file join [file dirname [info script]] kamet_ntl_grade.sdc]

# Bound every crossing between clk_core and the other clocks at one core
# period without clock latency, and drop its hold check. The clocks are
# asynchronous, and each crossing ends in a synchronizer or in data that a
# synchronized signal qualifies. The Gray pointer bits must all arrive
# within one period of the faster clock, which is clk_core in every pair.
foreach clock {rx_fclk0 rx_fclk1 tx_clk hk_clk} {
    set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks $clock]
    set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks $clock] -to [get_clocks clk_core]
    set_false_path -hold -from [get_clocks clk_core] -to [get_clocks $clock]
    set_false_path -hold -from [get_clocks $clock] -to [get_clocks clk_core]
}

# Bound the raw resets like a crossing and drop their hold check. Each is
# asynchronous to every clock and reaches only the first stage of its own
# domain's reset synchronizer.
set raw_resets [get_ports {rst_core_n rst_rx0_n rst_rx1_n rst_tx_n rst_hk_n}]
set_max_delay $crossing_bound -ignore_clock_latency -from $raw_resets
set_false_path -hold -from $raw_resets
