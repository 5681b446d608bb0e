kind = "block"
kit = "ihp-sg13g2"
cells = 40000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "TopMetal2"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = "clk_sym"
modes = ["func"]
period_ns = 6.666
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "clk_apb"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 2.7]

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "sof_strobe"
modes = ["func"]
output_ns = [0.0, 3.3]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[goal]]
figure = "bench_symbols_per_cycle"
min = 1.0

[[goal]]
figure = "bench_strobe_latency_cycles"
max = 24

[[goal]]
figure = "die_area_um2"
max = 6508200
