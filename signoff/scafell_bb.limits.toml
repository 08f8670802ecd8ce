kind = "block"
kit = "ihp-sg13g2"
cells = 28000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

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
name = "hclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "test_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = ["adc_data*"]
modes = ["func"]
input_ns = [1.0, 11.0]

[[timing.port]]
name = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready"]
modes = ["func"]
input_ns = [0.0, 9.0]

[[timing.port]]
name = ["hrdata*", "hreadyout", "hresp", "irq"]
modes = ["func"]
output_ns = [0.0, 10.0]

[[goal]]
figure = "bench_passes_per_frame"
min = 160

[[goal]]
figure = "bench_turnaround_cycles"
max = 12

# die outline frozen at RTL freeze: 4,328 x 2,164 um, 2:1 landscape
[[goal]]
figure = "die_area_um2"
max = 9365800
