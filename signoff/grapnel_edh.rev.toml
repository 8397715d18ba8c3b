# ============================================================================
# grapnel_edh.rev.toml : top level, base revision, both grades
# ============================================================================

# A trial in other folders sets them with -D top=... -D lane=... -D views=...
[vars]
top   = "build/grapnel_edh"
lane  = "build/edh_lane"
views = "build/lane_views"

[files]
synth = "$top/1_synth.v"
odb   = "$top/6_final.odb"
gds   = "$top/6_final.gds"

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
