# ============================================================================
# config.mk : OpenROAD-flow-scripts synthesis settings for edh_lane
# ============================================================================

export DESIGN_NAME     = edh_lane
export DESIGN_NICKNAME = edh_lane
export PLATFORM        = asap7

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
export VERILOG_FILES      = $(addprefix $(PROJECT_ROOT)/,$(LANE_RTL))
export SDC_FILE           = $(PROJECT_ROOT)/constraints/edh_lane.func.sdc
export SYNTH_HDL_FRONTEND = slang

# ----------------------------------------------------------------------------
# Library
# ----------------------------------------------------------------------------
export CORNER        = WC
export ASAP7_USE_VT  = LVT RVT SLVT

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# The stock adder map and ABC's own pass inside synth give slow carry
# chains at this clock, so adders are left to the timing-driven ABC run.
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc
export ABC_AREA       = 0

# The constraints take the period from the environment, where the stock
# flow's reading of the SDC text cannot follow it.
export ABC_CLOCK_PERIOD_IN_PS = $(EDH_PERIOD_PS)
