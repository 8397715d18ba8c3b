# ============================================================================
# grapnel_edh.view.sdc : clocks for writing the top's timing views
# ============================================================================

# No driving cell, load, port delay or derate is set here, because
# write_timing_model would fold them into every arc.
create_clock -name core_clk -period $::env(EDH_PERIOD_PS) [get_ports core_clk]
create_clock -name reg_clk  -period 10000 [get_ports reg_clk]

# The two clocks are asynchronous in every mode
set_clock_groups -asynchronous -group core_clk -group reg_clk
