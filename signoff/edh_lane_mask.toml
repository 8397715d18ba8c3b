# ============================================================================
# edh_lane_mask.toml : sign-off of the lane partition, ink-mask revision, 850 MHz
# ============================================================================

include = ["signoff/edh_lane.limits.toml", "signoff/edh_lane.common.toml", "signoff/edh_lane_mask.rev.toml"]
design  = "designs/edh_lane_mask.json"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/edh_lane.func.sdc"]
vars = { EDH_PERIOD_PS = "1176" }

[[mode]]
name = "shift"
sdc  = ["constraints/edh_lane.shift.sdc"]
vars = { EDH_PERIOD_PS = "1176" }

# ----------------------------------------------------------------------------
# Configuration ports, half the period
# ----------------------------------------------------------------------------
[[timing.port]]
name      = "cfg_*"
input_ns  = [0.0, 0.588]
output_ns = [0.0, 0.588]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4

[[timing.port]]
name      = "rst"
input_ns  = [0.0, 0.588]
driver    = "BUFx2_ASAP7_75t_L"
