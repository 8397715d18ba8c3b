# ============================================================================
# edh_lane.view.sdc : clock for writing the lane's timing views
# ============================================================================

# No driving cell, load, port delay or derate is set here, because
# write_timing_model would fold them into every arc and the top applies its
# own. scan_en is left free, so that the views keep the scan arcs that the
# shift mode times.
create_clock -name core_clk -period $::env(EDH_PERIOD_PS) [get_ports clk]
