# Kamet-NTL sign-off limits of the 16-CPort derivative (32 SRAMs) at the 1.30 GHz grade
# with power recovery, from the specification
kind = "block"
kit = "asap7"

# Planned size at 16 CPorts is about 53,000 placed cells; this is twice that, as a ceiling
cells = 106000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# IR counts every SRAM active, at the slow corner: 2.0 mW at 1.18 GHz,
# scaled with the clock to 2.21 mW at 1.30 GHz (2.203, rounded up)
[power]
corner = "SS"
macro_mw.fakeram_256x64 = 2.21

# Clock crossings are held to one clk_core period
[timing]
max_delay_ns = 0.769

# Functional mode clocks; clk_core at 1.30 GHz
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.769
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["rx_fclk0", "rx_fclk1", "tx_clk", "tx_fclk0", "tx_fclk1"]
modes = ["func"]
period_ns = 1.3717
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["hk_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# Scan shift clocks
[[timing.clock]]
name = ["clk_core", "hk_clk"]
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["rx_fclk0", "rx_fclk1", "tx_clk", "tx_fclk0", "tx_fclk1"]
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# UTP engine interface
[[timing.port]]
name = ["utp_*"]
modes = ["func"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.340]

# Register port
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Receive lanes, valid from 300 ps before to 300 ps after the lane clock at the pins
[[timing.port]]
name = ["rx0_*", "rx1_*"]
modes = ["func"]
input_ns = [0.300, 1.0717]
against = "pin"

# Transmit lanes, changing within 70 ps of the forwarded clock at the pins
[[timing.port]]
name = ["tx0_*", "tx1_*"]
modes = ["func"]
output_ns = [0.070, -0.070]
against = "pin"

# Scan ports in functional mode, as the UTP share of their chain's clock
# (340 ps of 769 ps)
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 44.2]
output_pct = [0.0, 44.2]

# Every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["scan_shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Drivers and loads of the neighbouring partitions
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Throughput, from the testbench's workload run
[[goal]]
figure = "bench_segment_cycles"
max = 34

[[goal]]
figure = "bench_tx_lane_busy_pct"
min = 95

# Credit return without contention, in clk_core cycles, from the buffer read
# that frees space to the credit word entering a transmit lane buffer
[[goal]]
figure = "bench_credit_return_cycles"
max = 8

# Power at the workload, at 1.30 GHz and the slow corner, including the IR
# allowance of 2.21 mW for every SRAM (70.7 mW of it for 32): the 20-CPort
# grade's 150 mW scaled by 32 of 40 SRAMs
[[goal]]
figure = "power_mw"
max = 120
