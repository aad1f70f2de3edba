# Cahow-DFE receive front end: limits from the specification.
kind = "block"
kit = "asap7"
cells = 100000                     # ceiling: twice the estimate of 50,000 cells

[limits]
ir_drop_pct = 2.0                  # static drop per rail

[routing]
top_layer = "M7"                   # signals on M1 to M7
top_supply_layer = "M9"            # M8 and M9 carry the top's power

[power]
macro_mw = { fakeram_256x64 = 3.0, fakeregfile_128x64 = 2.5 }

# Clocks: main and APB in the functional mode, both at the shift rate in scan shift.
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.8138
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = ["clk", "pclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.025]

# Ports: every port is driven and loaded alike, except the transmit bus toward distant neighbours.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["adc_*"]
modes = ["func"]
input_ns = [0.0, 0.365]

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.405]

[[timing.port]]
name = ["out_*"]
modes = ["func"]
input_ns = [0.0, 0.325]
output_ns = [0.0, 0.325]

[[timing.port]]
name = ["tx_in_*"]
modes = ["func"]
input_ns = [0.0, 0.405]

[[timing.port]]
name = ["tx_out_*"]
modes = ["func"]
output_ns = [0.0, 0.405]
load_ff = 10.0

[[timing.port]]
name = ["presetn", "psel", "penable", "pwrite", "paddr", "pwdata", "prdata", "pready", "pslverr", "irq"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Throughput of the sustained workload, per antenna.
[[goal]]
figure = "bench_input_cycles_per_sample"
max = 2.0

[[goal]]
figure = "bench_output_cycles_per_sample"
max = 10.0

# Outline frozen at RTL freeze: die 242.028 x 153.090 um (core 237.708 x 148.770 um),
# from 54% start utilization at 1.6:1.
[[goal]]
figure = "die_area_um2"
max = 37052.1
