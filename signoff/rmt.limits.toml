# page reverse-map tracker, flat ASAP7 block: limits from the specification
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
period_ns = 0.889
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

# functional port budgets by edge
[[timing.port]]
name = ["chk*", "vrd*", "cmt*"]
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name = ["fab_*"]
modes = ["func"]
input_ns = [0.0, 0.490]
output_ns = [0.0, 0.490]

[[timing.port]]
name = ["cmd_*", "miss_*", "fill_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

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

# outline frozen at RTL freeze: 217.188 x 144.720 um, aspect 1.5:1, 52% utilization after 1.5 um halos
[[goal]]
figure = "die_area_um2"
max = 31431.5
