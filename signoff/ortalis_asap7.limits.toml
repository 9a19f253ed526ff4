# Ortalis-CAL on ASAP7: limits from the block specification
kind = "block"
kit = "asap7"
cells = 92000

# ---------------------------------------------------------------- clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.8888
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["fab_clk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["core_clk", "fab_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# ---------------------------------------------------------------- ports
[[timing.port]]
name = ["adc_coarse", "adc_fine"]
modes = ["func"]
input_ns = [0.0, 0.355]

[[timing.port]]
name = ["adc_skip", "adc_ref_sel"]
modes = ["func"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["cal_data", "cal_fill", "cal_valid"]
modes = ["func"]
output_ns = [0.0, 0.445]

[[timing.port]]
name = ["cfg_in_data", "cfg_in_valid", "cfg_out_ready"]
modes = ["func"]
input_ns = [0.0, 1.25]

[[timing.port]]
name = ["cfg_in_ready", "cfg_out_data", "cfg_out_valid"]
modes = ["func"]
output_ns = [0.0, 1.25]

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
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# ---------------------------------------------------------------- power and layers
[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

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
max = 9580
