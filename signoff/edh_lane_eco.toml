# ============================================================================
# edh_lane_eco.toml : sign-off configuration of the lane partition, ECO revision
# ============================================================================

include = "signoff/edh_lane.limits.toml"
design  = "designs/edh_lane_eco.json"

# The sources are the patched copy that make eco-src writes. The routed
# ECO netlist is proved against the patched RTL's own synthesis, which
# make lane-eco-synth writes beside the ECO database. A trial in other
# folders sets them with -D base=... -D eco=...
[vars]
base = "build/edh_lane"
eco  = "build/edh_lane_eco"

[files]
synth = "$eco/1_synth.v"
odb   = "$eco/6_final.odb"
gds   = "$eco/6_final.gds"

# ----------------------------------------------------------------------------
# Frozen base and ECO size
# ----------------------------------------------------------------------------
# The ECO starts from the routed base, and its five new flip-flops join an
# ungated clock leaf. The check leaves fill out, so the ECO script's own
# count (reports/eco_count.rpt) holds the fill that it takes out and adds
# to the same limit.
[frozen]
start  = "$base/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["u_tables.late_enable*", "u_tables.late_level*"]
reason = "the late-change flip-flops are new sinks of an existing ungated clock leaf"

# At most 400 instances added or moved over the block, 80 in each lane
[[goal]]
figure = "eco_cells_changed"
value  = "cells_added + cells_removed + cells_moved + cells_resized"
max    = 80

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
input_ns  = [0.0, 0.64]
output_ns = [0.0, 0.64]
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

# ----------------------------------------------------------------------------
# Lane comparison bench
# ----------------------------------------------------------------------------
# The restructured lane against the frozen plain-loop lane and a model, with
# table writes in every cycle phase. Only this bench can place a write on a
# given pixel, so it catches faults in the resolve loops and the forwarding.
[[extra_bench]]
top       = "edh_lane_bench_tb"
files     = ["build/eco/src/ref/edh_presum_ref.sv", "build/eco/src/ref/edh_resolve_ref.sv", "build/eco/src/ref/edh_lane_ref.sv",
             "build/eco/src/tests/lane_compare/edh_lane_bench_tb.sv"]
inc       = ["build/eco/src/tests/lane_compare"]
timescale = "1ns/1ps"
plusargs  = ["+seed=1", "+seed=2", "+seed=3 +write_percent=25", "+seed=4 +write_percent=25"]
