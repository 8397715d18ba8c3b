# ============================================================================
# edh_lane_g1000.toml : sign-off of the lane partition, base revision, 1 GHz
# ============================================================================

include = ["signoff/edh_lane_g1000.limits.toml", "signoff/edh_lane.common.toml", "signoff/edh_lane.rev.toml"]
design  = "designs/edh_lane_g1000.json"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/edh_lane.func.sdc"]
vars = { EDH_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc  = ["constraints/edh_lane.shift.sdc"]
vars = { EDH_PERIOD_PS = "1000" }

# ----------------------------------------------------------------------------
# Configuration ports, half the period
# ----------------------------------------------------------------------------
[[timing.port]]
name      = "cfg_*"
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4

[[timing.port]]
name      = "rst"
input_ns  = [0.0, 0.5]
driver    = "BUFx2_ASAP7_75t_L"
