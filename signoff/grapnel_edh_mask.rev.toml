# ============================================================================
# grapnel_edh_mask.rev.toml : top level, ink-mask revision, both grades
# ============================================================================

# The sources are the patched copy that make mask-src writes. The top is the
# ECO revision's with its offset decode edited (make top-mask), on the mask
# lane's views and GDS. A trial in other folders sets them with -D.
[vars]
eco        = "build/grapnel_edh_eco"
mask       = "build/grapnel_edh_mask"
lane       = "build/edh_lane_mask"
lane_views = "build/lane_views_mask"

[files]
synth = "$mask/1_synth.v"
odb   = "$mask/6_final.odb"
gds   = "$mask/6_final.gds"

# ----------------------------------------------------------------------------
# Lane partition
# ----------------------------------------------------------------------------
# The lanes' power comes from the lane's sign-off run of the same grade.
[[macro]]
name   = "edh_lane"
lef    = "$lane_views/edh_lane.lef"
gds    = "$lane/6_final.gds"
lib    = { slow = "$lane_views/edh_lane_ss.lib", fast = "$lane_views/edh_lane_ff.lib", typical = "$lane_views/edh_lane_tt.lib" }
report = "$lane_report"

# ----------------------------------------------------------------------------
# Frozen ECO revision
# ----------------------------------------------------------------------------
# One gate input of the decode moves to an island's TIELO. Signals route on
# M2 to M7, so V7 to M9 hold the grid alone. M1 is not held, because a new
# via to a cell pin brings its own M1 enclosure.
[frozen]
start  = "$eco/6_final.odb"
keep   = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]

[[goal]]
figure = "eco_cells_changed"
value  = "cells_added + cells_removed + cells_moved + cells_resized"
max    = 0
