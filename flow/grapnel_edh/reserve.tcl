# ============================================================================
# reserve.tcl : flow-only margins at the top's inputs
# ============================================================================

# Inside each lane the ink mask adds about 50 ps to the paths from m_tready
# (its gates on the code bits and the tap of take), and it changes no cell
# of the top. The top's own part of those paths is therefore closed with
# 50 ps more input delay than the specification's 410 ps. Sign-off and the
# final reports read the plain constraints.
source /opt/signoff/sdc.tcl
set_input_delay {*}[at_mean_arrival core_clk] -max 460 [get_ports {m_tready[*]}]

# The flow's session holds both corners, and the reg_clk port budgets take
# one reference pin for both, the register nearest the mean at both at
# once. At FF that register is 14 ps later than the mean that sign-off
# takes at FF alone (T31: held_wdata[9] at 85.5 ps against 71.0 ps), and the register
# port's inputs passed the flow's hold repair and missed sign-off's by
# 10.6 ps. Their hold is repaired with 20 ps less minimum input delay.
set reg_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*] scan_in[31]}]
set_input_delay {*}[at_mean_arrival reg_clk] -min -20 $reg_inputs

# m_tready reaches each lane's output queue with no register at the top, and
# since the lanes take a 30 ps minimum on it the top's wire must supply that
# hold. The flow's view of lane 4 read +18.6 ps at FF where flat timing of
# both netlists read -0.02 ps (T33), so these inputs get the same 20 ps.
set_input_delay {*}[at_mean_arrival core_clk] -min -20 [get_ports {m_tready[*]}]
