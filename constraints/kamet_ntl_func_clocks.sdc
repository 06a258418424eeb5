# Kamet-NTL functional clocks

set_units -time ps -capacitance fF

source [file join [file dirname [info script]] kamet_ntl_grade.sdc]

# Core clock
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 25 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Receive lane clocks
create_clock -name rx_fclk0 -period 1371.7 [get_ports rx_fclk0]
create_clock -name rx_fclk1 -period 1371.7 [get_ports rx_fclk1]
set_clock_uncertainty -setup 30 [get_clocks {rx_fclk0 rx_fclk1}]
set_clock_uncertainty -hold 8 [get_clocks {rx_fclk0 rx_fclk1}]

# Transmit clock and its forwarded copies
create_clock -name tx_clk -period 1371.7 [get_ports tx_clk]
create_generated_clock -name tx_fclk0 -source [get_ports tx_clk] -divide_by 1 [get_ports tx_fclk0]
create_generated_clock -name tx_fclk1 -source [get_ports tx_clk] -divide_by 1 [get_ports tx_fclk1]
set_clock_uncertainty -setup 30 [get_clocks {tx_clk tx_fclk0 tx_fclk1}]
set_clock_uncertainty -hold 8 [get_clocks {tx_clk tx_fclk0 tx_fclk1}]

# Housekeeping clock
create_clock -name hk_clk -period 10000 [get_ports hk_clk]
set_clock_uncertainty -setup 25 [get_clocks hk_clk]
set_clock_uncertainty -hold 8 [get_clocks hk_clk]
