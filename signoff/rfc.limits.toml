kind = "block"
kit = "ihp-sg13g2"
cells = 62000                    # ceiling, twice the planned 31,000

[limits]
ir_drop_pct = 1.6                # 2% at 1.25 times full-load power

[timing]
max_delay_ns = 8.333             # crossings within one core period

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["afe_clk"]
modes = ["func"]
period_ns = 28.306
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["*"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = ["afe_*"]
modes = ["func"]
input_ns = [0.0, 11.0]

[[timing.port]]
name = ["tone_*"]
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

[[timing.port]]
name = ["fft_*"]
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name = ["stat_*"]
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_2"
load_ff = 20.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 20.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[power]
corner = "slow_1p08V_125C"

[[goal]]
figure = "bench_symbol_cycles"
max = 17664

[[goal]]
figure = "bench_latency_over_symbol_cycles"
max = 64

# Outline frozen with the RTL: bounding box 2,552.64 x 2,555.28 um, upper-right quarter
# from (1,276.32, 1,277.64) um belonging to the AFE interface block.
[[goal]]
figure = "die_area_um2"
max = 6523000
