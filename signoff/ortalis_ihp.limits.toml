# Ortalis-CAL on IHP SG13G2: limits from the block specification
kind = "block"
kit = "ihp-sg13g2"
cells = 60000

# ---------------------------------------------------------------- clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 5.464
uncertainty_ns = [0.05, 0.165]

[[timing.clock]]
name = ["fab_clk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.165]

[[timing.clock]]
name = ["core_clk", "fab_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.165]

# ---------------------------------------------------------------- ports
[[timing.port]]
name = ["adc_coarse", "adc_fine"]
modes = ["func"]
input_ns = [0.0, 2.2]

[[timing.port]]
name = ["adc_skip", "adc_ref_sel"]
modes = ["func"]
output_ns = [0.0, 2.45]

[[timing.port]]
name = ["cal_data", "cal_fill", "cal_valid"]
modes = ["func"]
output_ns = [0.0, 2.7]

[[timing.port]]
name = ["cfg_in_data", "cfg_in_valid", "cfg_out_ready"]
modes = ["func"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = ["cfg_in_ready", "cfg_out_data", "cfg_out_valid"]
modes = ["func"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
optional = true

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_2"
load_ff = 15.0

# ---------------------------------------------------------------- power and layers
[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# ---------------------------------------------------------------- throughput and latency
[[goal]]
figure = "bench_samples_per_cycle"
min = 1.0

[[goal]]
figure = "bench_latency_cycles"
max = 12

# ---------------------------------------------------------------- outline at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 1250000
