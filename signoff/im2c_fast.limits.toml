kind = "block"
kit = "asap7"

# the 1474.56 MHz grade of the block: clk_a and clk_core in func_A at 678.17 ps,
# held at 0.6781 ns at most; everything else as the 1228.8 MHz grade

# twice the planned 50,000 instances, since synthesis settings alone move the count by half
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

[power]
mode = "func_A"
corner = "SS"
# access power per macro, scaled with the clock from 1228.8 to 1474.56 MHz
macro_mw.fakeram7_256x32 = 1.44
macro_mw.fakeram_256x64 = 2.4

# source clocks, timed in every mode
[[timing.clock]]
name = "clk_a"
modes = ["func_A", "func_B", "shift"]
period_ns = 0.6781
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk_b"
modes = ["func_A", "func_B", "shift"]
period_ns = 1.01725
uncertainty_ns = [0.008, 0.025]

# clock switch output, by mode
[[timing.clock]]
name = "clk_core"
modes = ["func_A"]
period_ns = 0.6781
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk_core"
modes = ["func_B"]
period_ns = 1.01725
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]
optional = true

[[timing.clock]]
name = "pclk"
modes = ["func_A", "func_B", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = "scan_clk"
modes = ["func_A", "func_B", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# any other clock keeps the data clocks' uncertainty
[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.025]

# DFE-facing ports, the same figures in both rate modes
[[timing.port]]
name = "tx_*"
modes = ["func_A", "func_B"]
input_ns = [0.0, 0.370]

[[timing.port]]
name = "rx_in_*"
modes = ["func_A", "func_B"]
input_ns = [0.0, 0.360]

[[timing.port]]
name = "rx_out_*"
modes = ["func_A", "func_B"]
output_ns = [0.0, 0.410]

# APB4 on pclk
[[timing.port]]
name = "apb_*"
modes = ["func_A", "func_B"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# throughput and receive latency from the workload run
[[goal]]
figure = "bench_cycles_per_ref_sample"
max = 4.0

[[goal]]
figure = "bench_cycles_per_rx_sample"
max = 8.0

[[goal]]
figure = "bench_rx_latency_cycles"
max = 4
