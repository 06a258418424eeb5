# Constraints that still lean on the build machine

# Source the budget helper and a folder from the environment
source /opt/signoff/sdc.tcl
set constraints_dir $::env(CONSTRAINTS_DIR)
set_input_delay {*}[at_mean_arrival clk_core] -max 340 [get_ports utp_tx_valid]
