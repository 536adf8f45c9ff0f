# Tower isolation engine, tile level: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 34000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal4"
top_supply_layer = "Metal5"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.14
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.21]

# Outline fixed at RTL freeze: 869.76 x 434.70 um, 1:2, from 58% starting utilization
[[goal]]
figure = "die_area_um2"
max = 378085
