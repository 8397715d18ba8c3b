# ============================================================================
# edh_lane_mask.rev.toml : lane partition, ink-mask revision, both grades
# ============================================================================

# The sources are the patched copy that make mask-src writes, and the routed
# netlist is proved against their own synthesis (make lane-mask-synth). A
# trial in other folders sets them with -D eco=... -D mask=...
[vars]
eco  = "build/edh_lane_eco"
mask = "build/edh_lane_mask"

[files]
synth = "$mask/1_synth.v"
odb   = "$mask/6_final.odb"
gds   = "$mask/6_final.gds"

# ----------------------------------------------------------------------------
# Frozen ECO revision
# ----------------------------------------------------------------------------
# A metal-only change on the ECO revision's routed lane: every cell stays,
# spares included, and the lane draws nothing above M7. M1 is not held,
# because each new via to a cell pin brings its own M1 enclosure.
[frozen]
start  = "$eco/6_final.odb"
keep   = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]

[[goal]]
figure = "eco_cells_changed"
value  = "cells_added + cells_removed + cells_moved + cells_resized"
max    = 0

# ----------------------------------------------------------------------------
# Lane comparison bench
# ----------------------------------------------------------------------------
# The restructured lane against the frozen plain-loop lane and a model, with
# table writes in every cycle phase. Only this bench can place a write on a
# given pixel, so it catches faults in the resolve loops and the forwarding.
[[extra_bench]]
top       = "edh_lane_bench_tb"
files     = ["build/eco/mask_src/ref/edh_presum_ref.sv", "build/eco/mask_src/ref/edh_resolve_ref.sv", "build/eco/mask_src/ref/edh_lane_ref.sv",
             "build/eco/mask_src/tests/lane_compare/edh_lane_bench_tb.sv"]
inc       = ["build/eco/mask_src/tests/lane_compare"]
timescale = "1ns/1ps"
plusargs  = ["+seed=1", "+seed=2", "+seed=3 +write_percent=25", "+seed=4 +write_percent=25"]
