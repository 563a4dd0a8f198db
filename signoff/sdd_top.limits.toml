kind = "block"
kit = "ihp-sg13g2"
cells = 28000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["clk"]
modes = ["func", "capture", "bist", "tap"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["tck"]
modes = ["func", "shift", "capture", "bist", "tap"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.26]

[[timing.port]]
name = ["s_range_*", "s_model_*", "m_rec_*"]
modes = ["func", "shift", "capture", "bist", "tap"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 4.3]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = ["h*", "irq"]
modes = ["func", "shift", "capture", "bist", "tap"]
input_ns = [0.0, 4.8]
output_ns = [0.0, 4.3]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = ["scan_*", "test_mode", "rst_n", "trst_n", "tms", "tdi", "tdo", "tdo_en"]
modes = ["func", "shift", "capture", "bist", "tap"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = ["clk", "tck"]
modes = ["func", "shift", "capture", "bist", "tap"]
driver = "sg13g2_buf_4"

[[goal]]
figure = "bench_max_tile_cycles"
max = 420

[[goal]]
figure = "bench_min_record_latency_min"
min = 8192

[[goal]]
figure = "bench_max_record_latency_max"
max = 8192

[[goal]]
figure = "bench_stall_cycles"
max = 0

[[goal]]
figure = "bench_line_cycles"
max = 1150

[[goal]]
figure = "die_area_um2"
max = 11160000
