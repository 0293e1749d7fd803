# Calendar queue manager limits

kind = "block"
kit = "asap7"

# Twice the planned 50,000 cells
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# Macro power for the static drop
[power]
macro_mw.fakeram_256x64 = 4.0
macro_mw.fakeregfile_128x64 = 3.0

# Clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0666
uncertainty_ns = [0.008, 0.032]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 2.1332
uncertainty_ns = [0.008, 0.032]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.032]

# Functional port budgets
# The ready outputs take the buffer-free interface's 530 ps.
[[timing.port]]
name = ["enq_*", "cpl_*", "crd_*", "hold_*", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.43]
output_ns = [0.0, 0.53]

[[timing.port]]
name = ["tod_*"]
modes = ["func"]
input_ns = [0.0, 0.59]

[[timing.port]]
name = ["tx_*"]
modes = ["func"]
output_ns = [0.0, 0.48]

[[timing.port]]
name = ["free_*"]
modes = ["func"]
output_ns = [0.0, 0.53]

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 1.07]
output_ns = [0.0, 1.07]

# Scan shift budgets
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Drivers and loads
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Throughput and release latency from the workload bench
[[goal]]
figure = "bench_enqueue_per_cycle"
min = 1.0

[[goal]]
figure = "bench_transmit_per_cycle"
min = 1.0

[[goal]]
figure = "bench_max_release_latency_cycles"
max = 8

# Outline at RTL freeze: 46% starting utilization, aspect 1.6
[[goal]]
figure = "die_area_um2"
max = 41930
