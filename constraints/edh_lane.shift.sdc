# ============================================================================
# edh_lane.shift.sdc : lane constraints, scan shift mode
# ============================================================================
# Units are ps and fF, from the ASAP7 Liberty.

# ----------------------------------------------------------------------------
# Speed grade
# ----------------------------------------------------------------------------
# The functional bounds kept in this mode follow the grade's core_clk
# period (Grapnel-EDH specification, section 11).
if {![info exists ::env(EDH_PERIOD_PS)] || $::env(EDH_PERIOD_PS) ni {1000 1176}} {
    error "EDH_PERIOD_PS must be 1000 or 1176 (the core_clk period of a speed grade)"
}
set period $::env(EDH_PERIOD_PS)

# ----------------------------------------------------------------------------
# core_clk
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 10000 [get_ports clk]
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
# Shift mode holds scan_en high, which selects SI at every scan flip-flop
# and opens every clock gate through its test enable.
set_case_analysis 1 [get_ports scan_en]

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

# Scan chains, half the shift period for the tester and the top's wiring
set_input_delay  {*}$outside -max 5000 [get_ports {scan_en scan_in[*]}]
set_input_delay  {*}$outside -min 0    [get_ports scan_en]
set_input_delay  {*}$outside -min 30   [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 5000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0    [get_ports {scan_out[*]}]

# Functional ports keep their functional budgets, which do not bind at 10 ns
set_input_delay  {*}$outside -max 640 [get_ports {s_tvalid s_tdata[*] s_tlast s_tuser}]
set_input_delay  {*}$outside -min 30  [get_ports {s_tvalid s_tdata[*] s_tlast s_tuser}]
set_output_delay {*}$outside -max 640 [get_ports s_tready]
set_output_delay {*}$outside -min 0   [get_ports s_tready]
set_input_delay  {*}$outside -max 580 [get_ports m_tready]
set_input_delay  {*}$outside -min 30  [get_ports m_tready]
set_output_delay {*}$outside -max 600 [get_ports {m_tvalid m_tdata[*] m_tlast m_tuser}]
set_output_delay {*}$outside -min 0   [get_ports {m_tvalid m_tdata[*] m_tlast m_tuser}]
set_input_delay  {*}$outside -max [expr {$period / 2}] [get_ports {rst cfg_we cfg_addr[*] cfg_wdata[*]}]
set_input_delay  {*}$outside -min 0   [get_ports {rst cfg_we cfg_addr[*] cfg_wdata[*]}]
set_output_delay {*}$outside -max [expr {$period / 2}] [get_ports {cfg_rdata[*]}]
set_output_delay {*}$outside -min 0   [get_ports {cfg_rdata[*]}]
