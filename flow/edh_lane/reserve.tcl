# ============================================================================
# reserve.tcl : flow-only margins for the ink mask and the SRAM inputs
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

# The SRAM model asks 50 ps of hold on every input at every corner, and the
# SRAM's clock, on a free branch of its own with a buffer beside the pin,
# arrives about 49 ps after the gated registers that launch its address,
# data and enables (release 1.2, specification section 11.5). Those inputs
# were the lane's thinnest hold endpoints apart from the reset port (+9.4 ps
# at FF). Hold repair therefore gives them 15 ps more than the flow's
# 15 ps hold margin; the added delay costs the write path nothing that
# binds, since it had 161 ps of setup at 1.000 ns.
set_clock_uncertainty -hold 23 [get_pins -of_objects [get_cells -filter {ref_name == fakeram_256x64} *] -filter {direction == input && name == clk}]
