# Grapnel-EDH top level, 1 GHz grade: limits of the specification
kind = "block"
kit = "asap7"
cells = 2000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["core_clk", "reg_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = "s_t*"
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "m_t*"
modes = ["func"]
input_ns = [0.0, 0.41]
output_ns = [0.0, 0.41]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 8

# Five lanes at one pixel a cycle each
[[goal]]
figure = "bench_mpixel_per_s"
min = 5000

# The outline of the 850 MHz grade: 306.720 x 190.080 um bounding box
[[goal]]
figure = "die_area_um2"
min = 58300
max = 58302
