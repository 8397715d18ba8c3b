# ============================================================================
# top_smoke.mk : top-level smoke test under Verilator
# ============================================================================

TOP_SMOKE_DIR  ?= build/top_rtl/top_smoke
TOP_SMOKE_SEED ?= 1
TOP_SMOKE_LANE ?= tests/top_smoke/edh_lane_stub.sv
TOP_SMOKE_ARGS ?= +stub_lane

TOP_SMOKE_INC := tests/common/grapnel_edh_harness.svh

TOP_SMOKE_RTL := rtl/edh_sync2.sv \
                 rtl/edh_reset_sync.sv \
                 rtl/edh_reg_port.sv \
                 rtl/edh_cfg_engine.sv \
                 rtl/grapnel_edh.sv

# The same test on the real lanes
top-smoke-lane: TOP_SMOKE_DIR  := build/top_rtl/top_smoke_lane
top-smoke-lane: TOP_SMOKE_LANE := $(filter-out $(TOP_SMOKE_RTL),$(wildcard rtl/*.sv)) $(wildcard sim/*.sv)
top-smoke-lane: TOP_SMOKE_ARGS :=

.PHONY: top-smoke top-smoke-lane
top-smoke top-smoke-lane: $(TOP_SMOKE_INC)
	@mkdir -p $(TOP_SMOKE_DIR)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
	  --x-assign unique --x-initial unique --timescale 1ns/1ps \
	  --top-module top_smoke_tb -Mdir $(TOP_SMOKE_DIR) -o top_smoke -Itests/common \
	  $(TOP_SMOKE_RTL) $(TOP_SMOKE_LANE) tests/top_smoke/top_smoke_tb.sv \
	  > $(TOP_SMOKE_DIR)/build.log 2>&1 || { tail -n 30 $(TOP_SMOKE_DIR)/build.log; false; }
	@status=0; \
	$(TOP_SMOKE_DIR)/top_smoke +verilator+seed+$(TOP_SMOKE_SEED) +verilator+rand+reset+2 \
	  $(TOP_SMOKE_ARGS) +verilator+quiet > $(TOP_SMOKE_DIR)/run.log 2>&1 || status=$$?; \
	cat $(TOP_SMOKE_DIR)/run.log; \
	test $$status -eq 0 && tail -n 1 $(TOP_SMOKE_DIR)/run.log | grep -Eq '^[0-9]+ passed, 0 failed$$'
