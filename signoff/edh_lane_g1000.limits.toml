# Grapnel-EDH lane partition, 1 GHz grade: limits of the specification
# The cell ceiling is twice the lane's count at synthesis in the
# specification's size table (16,023 cells a lane at 850 MHz).
kind = "block"
kit = "asap7"
cells = 32000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram_256x64 = 1.5

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]
