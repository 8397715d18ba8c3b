# ============================================================================
# grapnel_edh.toml : sign-off configuration of the top level
# ============================================================================

include  = "signoff/grapnel_edh.limits.toml"
design   = "designs/grapnel_edh.json"
patience = 3

[files]
synth = "build/grapnel_edh/1_synth.v"
odb   = "build/grapnel_edh/6_final.odb"
gds   = "build/grapnel_edh/6_final.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name = "edh_lane"
lef  = "build/lane_views/edh_lane.lef"
gds  = "build/edh_lane/6_final.gds"
lib  = { slow = "build/lane_views/edh_lane_ss.lib", fast = "build/lane_views/edh_lane_ff.lib", typical = "build/lane_views/edh_lane_tt.lib" }

[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/grapnel_edh.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/grapnel_edh.shift.sdc"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and chains stitched by location after placement"

# ----------------------------------------------------------------------------
# Port budgets beyond the specification's locked ones
# ----------------------------------------------------------------------------
# Scan ports: half the 10 ns shift period each way. In the functional mode
# they are idle and keep half a core_clk period only to stay timed.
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

# The stream and register budgets of the functional mode apply in shift too
[[timing.port]]
name      = "s_t*"
modes     = ["shift"]
input_ns  = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4

[[timing.port]]
name      = "m_t*"
modes     = ["shift"]
input_ns  = [0.0, 0.41]
output_ns = [0.0, 0.41]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4

[[timing.port]]
name      = "reg_*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 8

# Clocks and resets are driven like every other input
[[timing.port]]
name   = "core_*"
driver = "BUFx2_ASAP7_75t_L"
