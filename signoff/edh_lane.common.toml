# ============================================================================
# edh_lane.common.toml : lane partition, every revision and grade
# ============================================================================

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and chains stitched by location after placement"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
# A table word holds three 8-bit thresholds, so the configuration bus uses
# bits 23 to 0. Bits that no field names read as zero and are ignored on
# write (Grapnel-EDH interface, section 3.2).
[[allow]]
what   = "constant_output"
names  = ["cfg_rdata[24]", "cfg_rdata[25]", "cfg_rdata[26]", "cfg_rdata[27]", "cfg_rdata[28]", "cfg_rdata[29]", "cfg_rdata[30]", "cfg_rdata[31]"]
reason = "configuration read data bits 31 to 24 name no field and read as zero"

[[allow]]
what   = "unread_input"
names  = ["cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "configuration write data bits 31 to 24 name no field and are ignored"

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Each is the top's budget plus the top-level wire to the farthest lane, as
# the Grapnel-EDH specification derives them in its section 10. The contone,
# m_tready and scan inputs' 30 ps minimum is the least that the top's input buffer
# and wire give at FF, which the top's hold repair keeps.
[[timing.port]]
name      = "s_t*"
input_ns  = [0.03, 0.64]
output_ns = [0.0, 0.64]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4

[[timing.port]]
name      = "m_t*"
input_ns  = [0.03, 0.58]
output_ns = [0.0, 0.6]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4

[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [0.03, 0.64]
driver    = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name      = "scan_en"
modes     = ["func"]
input_ns  = [0.0, 0.64]
driver    = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.64]
load_ff   = 4

[[timing.port]]
name      = "scan_in*"
modes     = ["shift"]
input_ns  = [0.03, 5.0]
driver    = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name      = "scan_en"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
driver    = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 5.0]
load_ff   = 4

[[timing.port]]
name   = "clk"
driver = "BUFx2_ASAP7_75t_L"
