kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power]
macro_mw = { fakeram7_64x256 = 4.0, fakeregfile_64x64 = 1.0 }

# FUNCTIONAL CLOCKS
[[timing.clock]]
name = "clk_mc"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk_dfi"
modes = ["func"]
period_ns = 1.818
uncertainty_ns = [0.008, 0.055]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 3.636
uncertainty_ns = [0.008, 0.110]

# SCAN SHIFT
# The specification gives the shift clock no setup uncertainty of its own, so it takes clk_mc's.
[[timing.clock]]
name = "clk_scan"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# PORT BUDGETS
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
# Fixed at RTL freeze: a 300 x 300 um bounding box whose north-east 150 x 150 um quarter is the notch. The
# frozen netlist with its scan flops and taps, and the 16 macros, fill 53% of the L's core at the floorplan.
[[goal]]
figure = "die_area_um2"
max = 90000
