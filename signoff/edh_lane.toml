# ============================================================================
# edh_lane.toml : sign-off configuration of the lane partition
# ============================================================================

include = "signoff/edh_lane.limits.toml"
design  = "designs/edh_lane.json"

[files]
synth = "build/edh_lane/1_synth.v"
odb   = "build/edh_lane/6_final.odb"
gds   = "build/edh_lane/6_final.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/edh_lane.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/edh_lane.shift.sdc"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and chains stitched by location after placement"

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Each is the top's budget plus the top-level wire to the farthest lane, as
# the Grapnel-EDH specification derives them in its section 10.
[[timing.port]]
name      = "s_t*"
input_ns  = [0.0, 0.64]
output_ns = [0.0, 0.64]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4

[[timing.port]]
name      = "m_t*"
input_ns  = [0.0, 0.58]
output_ns = [0.0, 0.6]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4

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

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.588]
output_ns = [0.0, 0.588]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4

[[timing.port]]
name   = "clk"
driver = "BUFx2_ASAP7_75t_L"
