# ============================================================================
# lane_compare.mk : restructured lane against the frozen reference
# ============================================================================

LANE_COMPARE_DIR  := build/lane_compare
LANE_COMPARE_BIN  := $(LANE_COMPARE_DIR)/obj/Vedh_lane_compare_tb
LANE_COMPARE_SEED ?= 1

LANE_COMPARE_RTL := \
	rtl/edh_lane.sv \
	rtl/edh_lane_ctrl.sv \
	rtl/edh_tables.sv \
	rtl/edh_table_forward.sv \
	rtl/edh_table_row.sv \
	rtl/edh_gated_register.sv \
	rtl/edh_linebuf.sv \
	rtl/edh_presum.sv \
	rtl/edh_resolve.sv \
	rtl/edh_outq.sv \
	rtl/edh_sram_256x64.sv \
	rtl/edh_clock_gate.sv

LANE_COMPARE_REF := $(wildcard ref/*.sv)

LANE_COMPARE_SIM := \
	sim/fakeram_256x64.sv \
	sim/asap7_icg.sv

LANE_COMPARE_TB  := tests/lane_compare/edh_lane_bench_tb.sv tests/lane_compare/edh_lane_compare_tb.sv
LANE_COMPARE_INC := tests/lane_compare/edh_lane_harness.svh

.PHONY: lane-compare

$(LANE_COMPARE_BIN): $(LANE_COMPARE_RTL) $(LANE_COMPARE_REF) $(LANE_COMPARE_SIM) $(LANE_COMPARE_TB) $(LANE_COMPARE_INC)
	mkdir -p $(LANE_COMPARE_DIR)
	verilator --binary --timing -j 4 --timescale 1ps/1ps -Wno-ZERODLY \
		--top-module edh_lane_compare_tb -Mdir $(LANE_COMPARE_DIR)/obj -Itests/lane_compare \
		$(LANE_COMPARE_RTL) $(LANE_COMPARE_REF) $(LANE_COMPARE_SIM) $(LANE_COMPARE_TB) \
		> $(LANE_COMPARE_DIR)/build.log 2>&1 || { cat $(LANE_COMPARE_DIR)/build.log; exit 1; }

# The run fails unless its last line reports no failure
lane-compare: $(LANE_COMPARE_BIN)
	timeout 120 $(LANE_COMPARE_BIN) +verilator+quiet +seed=$(LANE_COMPARE_SEED) \
		> $(LANE_COMPARE_DIR)/run.log 2>&1; \
	status=$$?; \
	cat $(LANE_COMPARE_DIR)/run.log; \
	test $$status -eq 0 && tail -n 1 $(LANE_COMPARE_DIR)/run.log | grep -Eq '^[0-9]+ passed, 0 failed$$'
