# ============================================================================
# edh_lane_eco.rev.toml : lane partition, ECO revision, both grades
# ============================================================================

# The sources are the patched copy that make eco-src writes. The routed
# ECO netlist is proved against the patched RTL's own synthesis, which
# make lane-eco-synth writes beside the ECO database. A trial in other
# folders sets them with -D base=... -D eco=...
[vars]
base = "build/edh_lane"
eco  = "build/edh_lane_eco"

[files]
synth = "$eco/1_synth.v"
odb   = "$eco/6_final.odb"
gds   = "$eco/6_final.gds"

# ----------------------------------------------------------------------------
# Frozen base and ECO size
# ----------------------------------------------------------------------------
# The ECO starts from the routed base, and its five new flip-flops join an
# ungated clock leaf. The check leaves fill out, so the ECO script's own
# count (reports/eco_count.rpt) holds the fill that it takes out and adds
# to the same limit.
[frozen]
start  = "$base/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["u_tables.late_enable*", "u_tables.late_level*"]
reason = "the late-change flip-flops are new sinks of an existing ungated clock leaf"

# At most 400 instances added or moved over the block, 80 in each lane
[[goal]]
figure = "eco_cells_changed"
value  = "cells_added + cells_removed + cells_moved + cells_resized"
max    = 80

# ----------------------------------------------------------------------------
# Lane comparison bench
# ----------------------------------------------------------------------------
# The restructured lane against the frozen plain-loop lane and a model, with
# table writes in every cycle phase. Only this bench can place a write on a
# given pixel, so it catches faults in the resolve loops and the forwarding.
[[extra_bench]]
top       = "edh_lane_bench_tb"
files     = ["build/eco/src/ref/edh_presum_ref.sv", "build/eco/src/ref/edh_resolve_ref.sv", "build/eco/src/ref/edh_lane_ref.sv",
             "build/eco/src/tests/lane_compare/edh_lane_bench_tb.sv"]
inc       = ["build/eco/src/tests/lane_compare"]
timescale = "1ns/1ps"
plusargs  = ["+seed=1", "+seed=2", "+seed=3 +write_percent=25", "+seed=4 +write_percent=25"]
