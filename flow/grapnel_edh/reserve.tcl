# ============================================================================
# reserve.tcl : flow-only setup margin for the ink mask
# ============================================================================

# Inside each lane the ink mask adds about 50 ps to the paths from m_tready
# (its gates on the code bits and the tap of take), and it changes no cell
# of the top. The top's own part of those paths is therefore closed with
# 50 ps more input delay than the specification's 410 ps. Sign-off and the
# final reports read the plain constraints.
source /opt/signoff/sdc.tcl
set_input_delay {*}[at_mean_arrival core_clk] -max 460 [get_ports {m_tready[*]}]
