# ============================================================================
# xprop.mk : four-state reset simulation in Icarus
# ============================================================================

XPROP_DIR    ?= build/xprop
XPROP_TB     := tests/xprop/edh_xprop_tb.sv
XPROP_INC    := tests/common/grapnel_edh_harness.svh
XPROP_MODELS := sim/fakeram_256x64.sv sim/asap7_icg.sv
XPROP_CELLS  := $(XPROP_DIR)/asap7_cells.v

XPROP_DESIGN := \
	rtl/edh_clock_gate.sv \
	rtl/edh_gated_register.sv \
	rtl/edh_sram_256x64.sv \
	rtl/edh_table_row.sv \
	rtl/edh_table_forward.sv \
	rtl/edh_tables.sv \
	rtl/edh_presum.sv \
	rtl/edh_resolve.sv \
	rtl/edh_linebuf.sv \
	rtl/edh_outq.sv \
	rtl/edh_lane_ctrl.sv \
	rtl/edh_lane.sv \
	rtl/edh_sync2.sv \
	rtl/edh_reset_sync.sv \
	rtl/edh_reg_port.sv \
	rtl/edh_cfg_engine.sv \
	rtl/grapnel_edh.sv

XPROP_TOP_RTL := \
	rtl/edh_clock_gate.sv \
	rtl/edh_sync2.sv \
	rtl/edh_reset_sync.sv \
	rtl/edh_reg_port.sv \
	rtl/edh_cfg_engine.sv \
	rtl/grapnel_edh.sv

# ----------------------------------------------------------------------------
# Design under test
# ----------------------------------------------------------------------------
# XPROP_NETLIST names gate-level netlists. With only the lane's, the top-level
# RTL around it is read. With the top's as well, set XPROP_RTL empty:
#   make xprop XPROP_NETLIST="build/grapnel_edh/1_synth.v build/edh_lane/1_synth.v" XPROP_RTL=
XPROP_NETLIST ?=

ifeq ($(strip $(XPROP_NETLIST)),)
XPROP_RTL ?= $(XPROP_DESIGN)
XPROP_GATES :=
else
XPROP_RTL ?= $(XPROP_TOP_RTL)
XPROP_GATES := $(XPROP_NETLIST) $(XPROP_CELLS)
endif

# core_clk at the grade's period
XPROP_PERIOD := -Pedh_xprop_tb.PERIOD_PS=$(EDH_PERIOD_PS)

# The build log is long with the kit's unsupported timing checks, so only
# errors are shown
XPROP_QUIET := grep -v -e 'sorry: constant selects' -e 'sorry: ifnone' -e 'Timing checks are not supported'

.PHONY: xprop xprop-selftest

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
xprop: $(XPROP_INC)
	mkdir -p $(XPROP_DIR)
	$(if $(XPROP_GATES),tests/xprop/asap7_cells.sh $(XPROP_CELLS))
	iverilog -g2012 -Itests/common -s edh_xprop_tb $(XPROP_PERIOD) -o $(XPROP_DIR)/xprop.vvp \
		$(XPROP_RTL) $(XPROP_GATES) $(XPROP_MODELS) $(XPROP_TB) \
		> $(XPROP_DIR)/build.log 2>&1 || { $(XPROP_QUIET) $(XPROP_DIR)/build.log; exit 1; }
	timeout 600 vvp -n $(XPROP_DIR)/xprop.vvp > $(XPROP_DIR)/run.log 2>&1; \
	status=$$?; \
	cat $(XPROP_DIR)/run.log; \
	test $$status -eq 0 && tail -n 1 $(XPROP_DIR)/run.log | grep -Eq '^[0-9]+ passed, 0 failed$$'

# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------
# The output register loses the reset of m_tlast and m_tuser, which then stay
# unknown until the first pixel. The run must report failures.
XPROP_PLANTED := $(XPROP_DIR)/selftest/edh_outq.sv

xprop-selftest: $(XPROP_INC)
	mkdir -p $(XPROP_DIR)/selftest
	sed -e '/m_tlast  *<= 1.b0;/d' -e '/m_tuser  *<= 1.b0;/d' rtl/edh_outq.sv > $(XPROP_PLANTED)
	! cmp -s rtl/edh_outq.sv $(XPROP_PLANTED)
	iverilog -g2012 -Itests/common -s edh_xprop_tb $(XPROP_PERIOD) -o $(XPROP_DIR)/selftest/xprop.vvp \
		$(filter-out rtl/edh_outq.sv,$(XPROP_DESIGN)) $(XPROP_PLANTED) $(XPROP_MODELS) $(XPROP_TB) \
		> $(XPROP_DIR)/selftest/build.log 2>&1 || { $(XPROP_QUIET) $(XPROP_DIR)/selftest/build.log; exit 1; }
	timeout 600 vvp -n $(XPROP_DIR)/selftest/xprop.vvp > $(XPROP_DIR)/selftest/run.log 2>&1; \
	cat $(XPROP_DIR)/selftest/run.log; \
	tail -n 1 $(XPROP_DIR)/selftest/run.log | grep -Eq '^[0-9]+ passed, [1-9][0-9]* failed$$'
