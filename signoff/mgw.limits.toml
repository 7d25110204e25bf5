# Versailles-MGW sign-off limits, from the partition hand-off sheet

kind = "block"
kit = "asap7"

# planned 50,000 placed cells; the ceiling allows for synthesis settings
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw = { fakeram_256x128 = 4.0, fakeregfile_64x64 = 1.5 }

[timing]
# gray pointers and every other crossing, and the asynchronous reset pins
max_delay_ns = 1.0

# clocks: setup uncertainty 3% of each period, hold 8 ps
[[timing.clock]]
name = ["noc_clk"]
modes = ["func"]
period_ns = 0.888
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["mem_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["apb_clk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# port budgets by interface
[[timing.port]]
name = ["noc_in_*", "noc_out_*"]
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["apb_p*"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# drivers and loads
[[timing.port]]
name = ["noc_in_*", "noc_out_*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# throughput and latency, from the bench's FIGURE lines
[[goal]]
figure = "bench_read_granules_per_cycle"
min = 0.98

[[goal]]
figure = "bench_copy_granules_per_cycle"
min = 0.98

[[goal]]
figure = "bench_read_latency_cycles"
max = 12

[[goal]]
figure = "bench_transform_latency_cycles"
max = 16

# outline fixed at RTL freeze: 54% starting utilization of the frozen netlist's cells
# and macros, 3:2 height to width (core about 148 x 223 um, die 33,784 um2)
[[goal]]
figure = "die_area_um2"
max = 33800
