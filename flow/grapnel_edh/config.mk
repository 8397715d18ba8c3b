# ============================================================================
# config.mk : OpenROAD-flow-scripts synthesis settings for grapnel_edh
# ============================================================================

export DESIGN_NAME     = grapnel_edh
export DESIGN_NICKNAME = grapnel_edh
export PLATFORM        = asap7

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# TOP_RTL holds the top's own modules, as flow/top.mk lists them
export VERILOG_FILES      = $(TOP_RTL)
export SDC_FILE           = $(PROJECT_ROOT)/constraints/grapnel_edh.func.sdc
export SYNTH_HDL_FRONTEND = slang

# ----------------------------------------------------------------------------
# Library
# ----------------------------------------------------------------------------
export CORNER       = WC
export ASAP7_USE_VT = LVT RVT

# The lane is a hard macro here, and its slow view makes it a black box
LANE_VIEWS ?= $(PROJECT_ROOT)/build/lane_views
export ADDITIONAL_LEFS = $(LANE_VIEWS)/edh_lane.lef
export ADDITIONAL_LIBS = $(LANE_VIEWS)/edh_lane_ss.lib

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
export ABC_CLOCK_PERIOD_IN_PS = $(EDH_PERIOD_PS)
export SYNTH_HIERARCHICAL     = 0
