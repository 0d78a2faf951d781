kind = "block"
kit = "asap7"
cells = 32000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram_256x128 = 4.0

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["ctl_clk"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = ["port_clk_*"]
modes = ["func"]
period_ns = 1.24108
uncertainty_ns = [0.008, 0.03723]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.port]]
name = ["rx*_t*", "tx*_t*"]
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.50]

[[timing.port]]
name = ["s_axil_*"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 0.9]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_line_rate_pct"
min = 100.0

# Outline at RTL freeze: 784.62 x 392.31 um, from the lane at 54% utilization
[[goal]]
figure = "die_area_um2"
max = 307815.0
