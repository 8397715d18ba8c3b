# ============================================================================
# grapnel_edh.common.toml : top level, every revision and grade
# ============================================================================

patience = 3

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
# Crossings
# ----------------------------------------------------------------------------
# The register port and the configuration engine meet through a four-phase
# request and acknowledge handshake with two-stage synchronizers on both
# sides; address, data and read data are held while the request or the
# acknowledge is up (Grapnel-EDH specification, sections 6 and 7).
[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_engine.ack", "u_reg_port.request"]
reason = "four-phase request and acknowledge, two stages on each side"

[[crossing]]
scheme = "reset"
from   = ["reg_rst_n"]
to     = ["u_reset_reg.release_stage"]
reason = "reg_rst_n asserts asynchronously and is released through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_reset_core.release_stage"]
reason = "core_rst_n asserts asynchronously and is released through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from   = ["u_reset_core.assert_stage[1]"]
reason = "the core reset's asserted copy passes two more flip-flops before any synchronous reset"

[[crossing]]
scheme = "reset"
from   = ["u_reset_reg.release_stage[1]"]
reason = "the register reset's asynchronous copy gates the request toward the core domain at the first stage of the engine's two-stage request synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.held_lane", "u_reg_port.held_we", "u_reg_port.held_wdata", "u_reg_port.held_offset"]
reason = "address and data held in reg_clk registers while the synchronized request is up"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_engine.rdata"]
to     = ["u_reg_port.reg_rdata"]
reason = "read data held in core_clk registers while the synchronized acknowledge is up"

[[crossing]]
scheme = "static"
from   = ["g_lane[*].u_lane.cfg_rdata[24]", "g_lane[*].u_lane.cfg_rdata[25]", "g_lane[*].u_lane.cfg_rdata[26]", "g_lane[*].u_lane.cfg_rdata[27]", "g_lane[*].u_lane.cfg_rdata[28]", "g_lane[*].u_lane.cfg_rdata[29]", "g_lane[*].u_lane.cfg_rdata[30]", "g_lane[*].u_lane.cfg_rdata[31]"]
reason = "lane read data bits 31 to 24 name no field and are constant zero, so the lane's view gives them no arc"

# ----------------------------------------------------------------------------
# Port budgets beyond the specification's locked ones
# ----------------------------------------------------------------------------
# Scan ports: half the 10 ns shift period each way. In the functional mode
# they are idle and keep the contone stream's outside budget, which leaves
# the lanes' scan budgets room for the top's wire.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.47]
output_ns = [0.0, 0.47]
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
