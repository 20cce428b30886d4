kind = "block"
kit = "asap7"
cells = 96000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeregfile_128x64 = 4.0
fakeram_256x64 = 5.0

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 2.222
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk_cfg_out"
modes = ["func"]
period_ns = 2.222
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = "resid_in_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "recon_out_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "coef_in_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "coef_out_*"
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 1.000]
output_ns = [0.0, 1.000]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "array_cycles_dct32_at_16"
value = "bench_dct32_array_cycles * bench_array_multipliers / 16"
max = 700

[[goal]]
figure = "bench_max_recon_loop_cycles"
max = 34

[[goal]]
figure = "bench_decode_samples_per_cycle"
min = 1.5

# Outline of the second RTL freeze: 257.040 x 160.65 um die, 1.6:1 at 54%
# utilization (the first freeze's 258.552 x 161.73 um die was 41,816 um2).
[[goal]]
figure = "die_area_um2"
max = 41294
