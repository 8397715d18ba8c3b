# ============================================================================
# grapnel_edh.shift.sdc : top-level constraints, scan shift mode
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
# core_clk and reg_clk
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name reg_clk  -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 35 [get_clocks {core_clk reg_clk}]
set_clock_uncertainty -hold  8  [get_clocks {core_clk reg_clk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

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
set_load 4 [get_ports {s_tready[*] m_tvalid[*] m_tdata[*] m_tlast[*] m_tuser[*]}]
set_load 8 [get_ports {reg_ack reg_rdata[*] reg_err}]
set_load 4 [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# Port budgets, core_clk
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

# Functional ports keep their functional budgets, which do not bind at 10 ns

# Contone stream
set_input_delay  {*}$core_outside -max 470 [get_ports {s_tvalid[*] s_tdata[*] s_tlast[*] s_tuser[*]}]
set_input_delay  {*}$core_outside -min 0   [get_ports {s_tvalid[*] s_tdata[*] s_tlast[*] s_tuser[*]}]
set_output_delay {*}$core_outside -max 470 [get_ports {s_tready[*]}]
set_output_delay {*}$core_outside -min 0   [get_ports {s_tready[*]}]

# Drop-code stream
set_input_delay  {*}$core_outside -max 410 [get_ports {m_tready[*]}]
set_input_delay  {*}$core_outside -min 0   [get_ports {m_tready[*]}]
set_output_delay {*}$core_outside -max 410 [get_ports {m_tvalid[*] m_tdata[*] m_tlast[*] m_tuser[*]}]
set_output_delay {*}$core_outside -min 0   [get_ports {m_tvalid[*] m_tdata[*] m_tlast[*] m_tuser[*]}]

# Scan chains 0 to 30. The specification sets no scan budget, so the
# tester and the wiring to it get half the shift period each way.
set core_scan_in  [get_ports {scan_in[*]}]
set core_scan_out [get_ports {scan_out[*]}]
set core_scan_in  [delete_from_list $core_scan_in  [get_ports {scan_in[31]}]]
set core_scan_out [delete_from_list $core_scan_out [get_ports {scan_out[31]}]]
set_input_delay  {*}$core_outside -max 5000 $core_scan_in
set_input_delay  {*}$core_outside -min 0    $core_scan_in
set_output_delay {*}$core_outside -max 5000 $core_scan_out
set_output_delay {*}$core_outside -min 0    $core_scan_out

# ----------------------------------------------------------------------------
# Port budgets, reg_clk
# ----------------------------------------------------------------------------
set reg_outside [at_mean_arrival reg_clk]

# Register port
set_input_delay  {*}$reg_outside -max 5000 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay  {*}$reg_outside -min 0    [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$reg_outside -max 5000 [get_ports {reg_ack reg_rdata[*] reg_err}]
set_output_delay {*}$reg_outside -min 0    [get_ports {reg_ack reg_rdata[*] reg_err}]

# Scan chain 31, half the shift period as for chains 0 to 30
set_input_delay  {*}$reg_outside -max 5000 [get_ports {scan_in[31]}]
set_input_delay  {*}$reg_outside -min 0    [get_ports {scan_in[31]}]
set_output_delay {*}$reg_outside -max 5000 [get_ports {scan_out[31]}]
set_output_delay {*}$reg_outside -min 0    [get_ports {scan_out[31]}]

# ----------------------------------------------------------------------------
# Crossings between core_clk and reg_clk
# ----------------------------------------------------------------------------
# Each crossing keeps the functional bound of one period, so that the mode
# does not relax a path that scan capture also uses. Hold has no meaning
# across the unrelated clocks and is removed on these paths only.

# Request into the core side synchronizer
set_max_delay $period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_pins u_cfg_engine.u_sync_request.meta*/D]
set_false_path -hold -from [get_clocks reg_clk] -to [get_pins u_cfg_engine.u_sync_request.meta*/D]

# Acknowledge and core reset into the register side synchronizers
set_max_delay $period -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins {u_reg_port.u_sync_ack.meta*/D u_reg_port.u_sync_core_rst.meta*/D}]
set_false_path -hold -from [get_clocks core_clk] -to [get_pins {u_reg_port.u_sync_ack.meta*/D u_reg_port.u_sync_core_rst.meta*/D}]

# Held request fields, stable while request is up
set held_request [get_cells {u_reg_port.held_we* u_reg_port.held_offset* u_reg_port.held_lane* u_reg_port.held_wdata*}]
set_max_delay $period -ignore_clock_latency -from $held_request -to [get_clocks core_clk]
set_false_path -hold -from $held_request -to [get_clocks core_clk]

# Held read data, stable while the core side acknowledge is up
set held_rdata [get_cells u_cfg_engine.rdata*]
set_max_delay $period -ignore_clock_latency -from $held_rdata -to [get_clocks reg_clk]
set_false_path -hold -from $held_rdata -to [get_clocks reg_clk]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
# core_rst_n and reg_rst_n have no clock. Their assertion must reach the
# synchronizers and close s_tready, m_tvalid and reg_ack within the
# functional core_clk period. Their release passes through the
# synchronizers, so hold is removed.
set_max_delay $period -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]
