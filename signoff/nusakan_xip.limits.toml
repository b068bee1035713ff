kind = "block"
kit = "ihp-sg13g2"
cells = 58000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["clk_cfg"]
modes = ["func"]
period_ns = 15.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["clk_core", "clk_cfg"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

[[timing.port]]
name = ["fetch_*"]
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_2"
load_ff = 10.0

[[timing.port]]
name = ["flash_*"]
modes = ["func"]
input_ns = [0.0, 3.75]
output_ns = [0.0, 3.75]
driver = "sg13g2_buf_2"
load_ff = 10.0

[[timing.port]]
name = ["key_*", "alarm"]
modes = ["func"]
input_ns = [0.0, 4.1]
output_ns = [0.0, 4.1]
driver = "sg13g2_buf_2"
load_ff = 10.0

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 6.75]
output_ns = [0.0, 6.75]
driver = "sg13g2_buf_2"
load_ff = 10.0

[[timing.port]]
name = ["clk_core", "clk_cfg"]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["*"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_2"
load_ff = 10.0

[[goal]]
figure = "bench_line_cycles"
max = 36

[[goal]]
figure = "bench_beat_latency_cycles"
max = 4

[[goal]]
figure = "bench_release_latency_cycles"
max = 12
# 12 cycles is the bound at GHASH_DIGIT = 32, the size set after trial synthesis.

# Outline frozen at RTL freeze: die 1,632.96 x 1,266.30 um for 51.5% utilization of the base,
# about 1.3:1. Both revisions keep it.
[[goal]]
figure = "die_area_um2"
min = 2067800
max = 2067835

[[goal]]
figure = "die_width_um"
min = 1632.955
max = 1632.965

[[goal]]
figure = "die_height_um"
min = 1266.295
max = 1266.305
