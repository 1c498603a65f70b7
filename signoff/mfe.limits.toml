kind = "block"
kit = "asap7"
# planned size from the frozen synthesis
cells = 118000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"

[power]
# sram power at 1 ghz, estimates
macro_mw = { fakeram_256x64 = 4.0, fakeram7_256x32 = 2.5, fakeram7_64x28 = 1.0 }

# core clock
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# scan shift
[[timing.clock]]
name = ["clk"]
modes = ["scan"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# access radios
[[timing.port]]
name = ["s0_axis_*", "m0_axis_*", "s1_axis_*", "m1_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# backhaul radio
[[timing.port]]
name = ["s2_axis_*", "m2_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# host processor
[[timing.port]]
name = ["s3_axis_*", "m3_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# register port, reset, scan and clock pins
[[timing.port]]
name = ["reg_*", "rst_n", "scan_*", "clk"]
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# every pin in scan shift
[[timing.port]]
name = ["*"]
modes = ["scan"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# line rate on every port, in each direction
[[goal]]
figure = "bench_line_rate_pct"
min = 100.0

# first word in to first word out
[[goal]]
figure = "bench_cut_through_cycles"
max = 18

# outline fixed at rtl freeze: 317.628 x 211.680 um, 3:2 at 50%
[[goal]]
figure = "die_area_um2"
min = 67230
max = 67241
