kind = "block"
kit = "asap7"
cells = 96000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_128x64 = 3.0
macro_mw.fakeregfile_64x64 = 2.5

# Clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = ["rp_clk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# Drivers and loads
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Issue operands, west
[[timing.port]]
name = ["iss*"]
modes = ["func"]
input_ns = [0.0, 0.445]

# Data-cache index, east
[[timing.port]]
name = ["dcx*"]
modes = ["func"]
output_ns = [0.0, 0.390]

# Absolute address and way select, east
[[timing.port]]
name = ["dca*"]
modes = ["func"]
output_ns = [0.0, 0.500]

# Quadword return, east
[[timing.port]]
name = ["dcq*"]
modes = ["func"]
input_ns = [0.0, 0.555]

# Result bus, north
[[timing.port]]
name = ["res*"]
modes = ["func"]
output_ns = [0.0, 0.555]

# Fill and error ports, south
[[timing.port]]
name = ["fill_*", "err_*"]
modes = ["func"]
input_ns = [0.0, 0.390]
output_ns = [0.0, 0.390]

# Register port, south
[[timing.port]]
name = ["rp_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Throughput and load latency
[[goal]]
figure = "bench_ops_per_cycle"
min = 2.0

[[goal]]
figure = "bench_load_latency_cycles"
max = 6

# Outline, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 19531
