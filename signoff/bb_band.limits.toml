kind = "block"
kit = "ihp-sg13g2"
cells = 32000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.503
uncertainty_ns = [0.05, 0.256]

[[timing.clock]]
name = "clk_smp"
modes = ["func"]
period_ns = 24.437
uncertainty_ns = [0.05, 0.734]

[[timing.clock]]
name = "test_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# partition outline frozen at RTL freeze: 1,384 x 1,022 um, 53% utilization
[[goal]]
figure = "die_area_um2"
max = 1414500
