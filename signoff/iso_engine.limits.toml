# Tower isolation engine, top level: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 24000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 7.14

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.14
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = "sc_clk"
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.21]

[[timing.port]]
name = "tower_*"
modes = ["func"]
input_ns = [0.0, 2.9]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "cand_*"
modes = ["func"]
output_ns = [0.0, 3.2]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 12.5]
output_ns = [0.0, 12.5]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "sg13g2_buf_2"
load_ff = 10

[[goal]]
figure = "bench_event_interval_cycles"
max = 63

[[goal]]
figure = "latency_six_lane_equivalent_cycles"
value = "bench_latency_cycles - 10 * (6 - bench_seed_positions)"
max = 22

# Outline fixed at RTL freeze: 2,336.04 um square
[[goal]]
figure = "die_area_um2"
max = 5457083
