kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 40.0

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

[[timing.clock]]
name = ["clk_link"]
modes = ["func", "shift", "capture"]
period_ns = 6.25
uncertainty_ns = [0.05, 0.1875]

[[timing.clock]]
name = ["clk_core"]
modes = ["func", "shift", "capture"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.261]

[[timing.clock]]
name = ["clk_cfg"]
modes = ["func", "shift", "capture"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.75]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = ["clk_link", "clk_core", "clk_cfg", "scan_clk"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["link_data*"]
modes = ["func", "capture"]
input_ns = [0.4, 2.5]

[[timing.port]]
name = ["up_data*"]
modes = ["func", "capture"]
output_ns = [0.0, 2.8]

[[timing.port]]
name = ["fc_*"]
modes = ["func", "capture"]
input_ns = [0.0, 3.1]

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 12.5]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_2"
load_ff = 30.0

[[goal]]
figure = "zs_lane_cycles"
value = "bench_zs_cycles * bench_zs_lanes"
max = 240

[[goal]]
figure = "bench_zs_lanes"
min = 3
max = 4

# outline at rtl freeze: 2.42 to 2.48 mm2 of cells and macros at 52%, and the core margins
[[goal]]
figure = "die_area_um2"
min = 4700000
max = 4920000
