kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# The macros' assumed power scales with the clock rate, 1.2 / 1.1 of the 1.1 GHz figures, rounded up.
[power]
macro_mw = { fakeram7_64x256 = 4.4, fakeregfile_64x64 = 1.1 }

# FUNCTIONAL CLOCKS
# DDR5-4800: clk_mc is the 2.4 GHz DRAM clock divided by two, 0.833 ns, and the divided clocks keep their ratios.
# Uncertainty stays in picoseconds, since the PLL's jitter and the tree's margins do not shrink with the period.
[[timing.clock]]
name = "clk_mc"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk_dfi"
modes = ["func"]
period_ns = 1.666
uncertainty_ns = [0.008, 0.055]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 3.332
uncertainty_ns = [0.008, 0.110]

# SCAN SHIFT
[[timing.clock]]
name = "clk_scan"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# PORT BUDGETS
# The delays outside the block are wires and registers of the neighbours, so they stay in nanoseconds.
[[timing.port]]
name = "host_*"
modes = ["func"]
input_ns = [0.0, 0.41]
output_ns = [0.0, 0.41]

[[timing.port]]
name = "sch_*"
modes = ["func"]
input_ns = [0.0, 0.73]
output_ns = [0.0, 0.73]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# THROUGHPUT AND LATENCY
# One pair every four clk_mc cycles at 0.833 ns is 38.4 GB/s in each direction, a DDR5-4800 channel's peak.
[[goal]]
figure = "bench_write_cycles_per_pair"
max = 4.0

[[goal]]
figure = "bench_read_cycles_per_pair"
max = 4.0

[[goal]]
figure = "bench_write_latency_cycles"
max = 12

[[goal]]
figure = "bench_second_fetch_cycles"
max = 6

# OUTLINE
# The grade takes the slot of the 1.1 GHz block: the same 300 x 300 um bounding box with its north-east
# 150 x 150 um quarter as the notch.
[[goal]]
figure = "die_area_um2"
max = 90000
