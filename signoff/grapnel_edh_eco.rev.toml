# ============================================================================
# grapnel_edh_eco.rev.toml : top level, ECO revision, both grades
# ============================================================================

# The sources are the patched copy that make eco-src writes. The top's own
# netlist and layout are the base revision's, with the ECO lane's views and
# GDS (make top-eco).
# A trial in other folders sets them with -D top=... -D lane=... -D views=...
[vars]
top   = "build/grapnel_edh_eco"
lane  = "build/edh_lane_eco"
views = "build/lane_views_eco"

[files]
synth = "$top/1_synth.v"
odb   = "$top/6_final.odb"
gds   = "$top/6_final.gds"

# No [frozen] section: make top-eco copies the base's database byte for
# byte, and sign-off refuses a start that is the final layout itself. The
# rule also stops unless the ECO lane's LEF equals the base's.

# ----------------------------------------------------------------------------
# Lane partition
# ----------------------------------------------------------------------------
# The lanes' power comes from the lane's sign-off run of the same grade.
[[macro]]
name   = "edh_lane"
lef    = "$views/edh_lane.lef"
gds    = "$lane/6_final.gds"
lib    = { slow = "$views/edh_lane_ss.lib", fast = "$views/edh_lane_ff.lib", typical = "$views/edh_lane_tt.lib" }
report = "$lane_report"
