# Reuss-FEC sign-off limits, from the specification
kind = "block"
kit = "asap7"

# ceiling at twice the planned 50,000 placed cells
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_64x256 = 3.0

# compute clock
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

# register ring clock
[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# scan shift
[[timing.clock]]
name = ["clk", "ring_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# register ring ports
[[timing.port]]
name = ["ring_*"]
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# lane DSP, abutting
[[timing.port]]
name = ["west_*"]
modes = ["func"]
input_ns = [0.0, 0.320]

# KP4 decoder, across a channel
[[timing.port]]
name = ["east_*"]
modes = ["func"]
output_ns = [0.0, 0.440]

# other ports in functional mode take the data budgets
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.440]

# tester timing in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# drivers and loads
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# two codewords per enabled cycle (FIGURE codewords_per_enabled_cycle)
[[goal]]
figure = "bench_codewords_per_enabled_cycle"
min = 2.0

# fixed latency of at most 100 enabled cycles (FIGURE latency_cycles)
[[goal]]
figure = "bench_max_latency_cycles"
max = 100

[[goal]]
figure = "latency_spread_cycles"
value = "bench_max_latency_cycles - bench_min_latency_cycles"
max = 0

# outline at RTL freeze: 52% utilization of the frozen netlist at height to
# width 2:3 gives a die of 226.800 x 152.010 um
[[goal]]
figure = "die_area_um2"
max = 34476
