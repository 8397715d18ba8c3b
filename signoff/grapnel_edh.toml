# ============================================================================
# grapnel_edh.toml : sign-off of the top level, base revision, 850 MHz
# ============================================================================

include = ["signoff/grapnel_edh.limits.toml", "signoff/grapnel_edh.common.toml", "signoff/grapnel_edh.rev.toml"]
design  = "designs/grapnel_edh.json"

[vars]
lane_report = "build/signoff/edh_lane/report.json"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/grapnel_edh.func.sdc"]
vars = { EDH_PERIOD_PS = "1176" }

[[mode]]
name = "shift"
sdc  = ["constraints/grapnel_edh.shift.sdc"]
vars = { EDH_PERIOD_PS = "1176" }
