# ============================================================================
# grapnel_edh_g1000.toml : sign-off of the top level, base revision, 1 GHz
# ============================================================================

include = ["signoff/grapnel_edh_g1000.limits.toml", "signoff/grapnel_edh.common.toml", "signoff/grapnel_edh.rev.toml"]
design  = "designs/grapnel_edh_g1000.json"

[vars]
lane_report = "build/signoff/edh_lane_g1000/report.json"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/grapnel_edh.func.sdc"]
vars = { EDH_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc  = ["constraints/grapnel_edh.shift.sdc"]
vars = { EDH_PERIOD_PS = "1000" }
