# ============================================================================
# edh_lane.func.sdc : lane constraints, functional mode
# ============================================================================
# Units are ps and fF, from the ASAP7 Liberty.

# ----------------------------------------------------------------------------
# Speed grade
# ----------------------------------------------------------------------------
# One layout serves both grades of the Grapnel-EDH specification (section
# 11, speed grades): EDH_PERIOD_PS is the core_clk period, 1000 ps at 1 GHz
# or 1176 ps at 850 MHz. The flow closes at 1000; sign-off's configurations
# of each grade and the own scripts set it. Without it the constraints stop.
if {![info exists ::env(EDH_PERIOD_PS)] || $::env(EDH_PERIOD_PS) ni {1000 1176}} {
    error "EDH_PERIOD_PS must be 1000 or 1176 (the core_clk period of a speed grade)"
}
set period $::env(EDH_PERIOD_PS)

# ----------------------------------------------------------------------------
# core_clk
# ----------------------------------------------------------------------------
create_clock -name core_clk -period $period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has only a typical timing view, so its arcs carry 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Functional mode holds scan shift off, which selects D at every scan
# flip-flop and leaves the clock gates under their functional enables.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Port electrical environment
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Contone stream. The top's input buffer and wire give every lane input
# at least 30 ps at FF, which the top's hold repair keeps against this
# view. With 0 ps the lane's hold repair put up to 230 ps of delay cells at
# SS on these inputs, which flat timing at 1 GHz could not afford. The
# same holds for m_tready below.
set_input_delay  {*}$outside -max 640 [get_ports {s_tvalid s_tdata[*] s_tlast s_tuser}]
set_input_delay  {*}$outside -min 30  [get_ports {s_tvalid s_tdata[*] s_tlast s_tuser}]
set_output_delay {*}$outside -max 640 [get_ports s_tready]
set_output_delay {*}$outside -min 0   [get_ports s_tready]

# Drop-code stream
set_input_delay  {*}$outside -max 580 [get_ports m_tready]
set_input_delay  {*}$outside -min 30  [get_ports m_tready]
set_output_delay {*}$outside -max 600 [get_ports {m_tvalid m_tdata[*] m_tlast m_tuser}]
set_output_delay {*}$outside -min 0   [get_ports {m_tvalid m_tdata[*] m_tlast m_tuser}]

# Configuration and reset: half the period each way
set_input_delay  {*}$outside -max [expr {$period / 2}] [get_ports {rst cfg_we cfg_addr[*] cfg_wdata[*]}]
set_input_delay  {*}$outside -min 0   [get_ports {rst cfg_we cfg_addr[*] cfg_wdata[*]}]
set_output_delay {*}$outside -max [expr {$period / 2}] [get_ports {cfg_rdata[*]}]
set_output_delay {*}$outside -min 0   [get_ports {cfg_rdata[*]}]

# Scan, idle in this mode. The chains are split like the contone stream:
# 470 ps outside the top and up to 170 ps of the top's wire.
set_input_delay  {*}$outside -max 640 [get_ports {scan_en scan_in[*]}]
set_input_delay  {*}$outside -min 0   [get_ports scan_en]
set_input_delay  {*}$outside -min 30  [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 640 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0   [get_ports {scan_out[*]}]
