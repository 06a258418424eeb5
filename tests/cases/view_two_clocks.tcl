# Input register on a clock of its own

# Give the first register behind utp_tx_valid a clock of its own, so that
# the paths of that port meet two clocks
set endpoint [lindex [get_pins [get_fanout -from [get_ports utp_tx_valid] -endpoints_only -flat]] 0]
set register [get_full_name [get_cells -of_objects $endpoint]]
create_clock -name second_clock -period 1000 [get_pins $register/CLK]
puts "view: second_clock on $register/CLK"
