# Mothwort-EQ top level limits

kind = "block"
kit = "asap7"
cells = 36000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

# Core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# Register clock, and every clock in scan shift
[[timing.clock]]
name = "*"
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Samples from the dispersion filter
[[timing.port]]
name = "rx_*"
modes = ["func"]
input_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_L"

# Soft outputs to the FEC decoder
[[timing.port]]
name = "soft_*"
modes = ["func"]
output_ns = [0.0, 0.350]
load_ff = 5

# Register port
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Other ports in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.350]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Throughput of the workload run
[[goal]]
figure = "bench_symbols_per_cycle"
min = 16

# Training latency from the last preamble beat at the pins
[[goal]]
figure = "bench_training_cycles"
max = 40

# Outline at RTL freeze: the 2:1 bounding box of the L, 602.64 by 301.32 um,
# from the tile's core at 58% utilization; sign-off's figure reads the box
[[goal]]
figure = "die_area_um2"
max = 181588
