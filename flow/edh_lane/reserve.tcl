# ============================================================================
# reserve.tcl : flow-only setup margin for the ink mask
# ============================================================================

# The ink mask gates each code bit of the output register with take, from
# spare cells on the routed database, where nothing can be repaired. It
# cost those inputs 50 ps in IM4 (28.4 ps of gate and 21.5 ps of wire), and
# the tap of take slowed the queue's clock-gate enables by about 15 ps. The
# flow therefore closes the code bits with 60 ps and the queue's clock gates
# with 20 ps more setup uncertainty than sign-off's 35 ps. Sign-off and the
# final reports read the plain constraints.
set_clock_uncertainty -setup 95 [get_pins {u_outq.m_tdata*/CLK}]
set_clock_uncertainty -setup 55 [get_pins {u_outq.g_fifo*u_icg/CLK}]
