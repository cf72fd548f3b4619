# page reverse-map tracker, 1.25 GHz speed grade: the same block, outline and corner, with the clock at 800 ps
kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# clocks by mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["clk", "pclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# functional port budgets by edge, each the same share of the core period as at 889 ps, rounded up
[[timing.port]]
name = ["chk*", "vrd*", "cmt*"]
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]

[[timing.port]]
name = ["fab_*"]
modes = ["func"]
input_ns = [0.0, 0.441]
output_ns = [0.0, 0.441]

[[timing.port]]
name = ["cmd_*", "miss_*", "fill_*"]
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# throughput and verdict latency, from the testbench
[[goal]]
figure = "bench_checks_per_cycle"
min = 4.0

[[goal]]
figure = "bench_max_verdict_cycles"
max = 8

# the outline of release 1.x: 217.188 x 144.720 um
[[goal]]
figure = "die_area_um2"
max = 31431.5
