# ============================================================================
# reset_reach.mk : what the asynchronous reset copies reach in the top
# ============================================================================

# The asynchronous output of each reset synchronizer may gate ports and
# enter synchronizers, and reaches the data or load enable of no other
# register (Grapnel-EDH specification, section 7). The check follows it in
# the top's RTL of each revision, in the synthesized netlist and, at
# sign-off, in each revision's final netlist in the functional mode.
RESET_REACH_DIR ?= build/reset_reach
RESET_REACH     := tests/reset_reach/run_reset_reach.sh

# A netlist and the lane view whose ports it reads
RESET_REACH_NAME     ?= synth
RESET_REACH_NETLIST  ?= $(TOP_BUILD)/1_synth.v
RESET_REACH_LIB ?= $(LANE_VIEWS)/edh_lane_tt.lib

.PHONY: reset-reach reset-reach-synth reset-reach-netlist reset-reach-selftest

reset-reach: $(ECO_STAMP) $(MASK_STAMP)
	$(RESET_REACH) $(RESET_REACH_DIR)/rtl rtl rtl/edh_lane.sv $(TOP_RTL)
	$(RESET_REACH) $(RESET_REACH_DIR)/rtl_eco rtl $(ECO_SRC)/rtl/edh_lane.sv $(addprefix $(ECO_SRC)/,$(TOP_RTL))
	$(RESET_REACH) $(RESET_REACH_DIR)/rtl_mask rtl $(MASK_SRC)/rtl/edh_lane.sv $(addprefix $(MASK_SRC)/,$(TOP_RTL))

reset-reach-synth: top-synth
	$(RESET_REACH) $(RESET_REACH_DIR)/synth netlist $(TOP_BUILD)/1_synth.v $(LANE_VIEWS)/edh_lane_tt.lib

reset-reach-netlist:
	$(RESET_REACH) $(RESET_REACH_DIR)/$(RESET_REACH_NAME) netlist $(RESET_REACH_NETLIST) $(RESET_REACH_LIB)

# Each bad input must fail on its own item: the register port's request
# input gated by the register reset's asynchronous copy (the structure that
# loaded part of a request), the core reset's asynchronous copy added to
# the synchronous reset of the engine and the lanes, a top with no net
# reg_rst_async, the synthesized netlist with the D pin of held_we on
# reg_rst_async, and the same netlist with a cell that no library holds.
RESET_REACH_SELF    := $(RESET_REACH_DIR)/selftest
RESET_REACH_TOP_SUB := $(filter-out rtl/grapnel_edh.sv,$(TOP_RTL))

reset-reach-selftest: top-synth
	rm -rf $(RESET_REACH_SELF)
	mkdir -p $(RESET_REACH_SELF)
	sed 's/^\( *\.reg_req *\)(reg_req),/\1(reg_req \& ~reg_rst_async),/' rtl/grapnel_edh.sv > $(RESET_REACH_SELF)/port_gated.sv
	grep -q '(reg_req & ~reg_rst_async)' $(RESET_REACH_SELF)/port_gated.sv
	status=0; $(RESET_REACH) $(RESET_REACH_SELF)/port_gated rtl rtl/edh_lane.sv $(RESET_REACH_SELF)/port_gated.sv $(RESET_REACH_TOP_SUB) \
	    > $(RESET_REACH_SELF)/port_gated.log 2>&1 || status=$$?; test $$status -eq 1
	grep -q '^FAIL reg_rst_async -> u_reg_port\.held_we\$$_DFF_P_/D: not the first stage of a synchronizer' $(RESET_REACH_SELF)/port_gated.log
	grep -q '^PASS reset-reach core_rst_async' $(RESET_REACH_SELF)/port_gated.log

	sed 's/^\( *\.rst *\)(core_rst),/\1(core_rst | core_rst_async),/' rtl/grapnel_edh.sv > $(RESET_REACH_SELF)/core_reset.sv
	test "$$(grep -c '(core_rst | core_rst_async)' $(RESET_REACH_SELF)/core_reset.sv)" -eq 2
	status=0; $(RESET_REACH) $(RESET_REACH_SELF)/core_reset rtl rtl/edh_lane.sv $(RESET_REACH_SELF)/core_reset.sv $(RESET_REACH_TOP_SUB) \
	    > $(RESET_REACH_SELF)/core_reset.log 2>&1 || status=$$?; test $$status -eq 1
	grep -q '^FAIL core_rst_async -> .*/rst: a pin of the black box edh_lane' $(RESET_REACH_SELF)/core_reset.log
	grep -q '^FAIL core_rst_async -> u_cfg_engine\.ack\$$_DFF_P_/D: not the first stage' $(RESET_REACH_SELF)/core_reset.log
	grep -q '^PASS reset-reach reg_rst_async' $(RESET_REACH_SELF)/core_reset.log

	sed 's/reg_rst_async/reg_rst_early/g' rtl/grapnel_edh.sv > $(RESET_REACH_SELF)/no_source.sv
	status=0; $(RESET_REACH) $(RESET_REACH_SELF)/no_source rtl rtl/edh_lane.sv $(RESET_REACH_SELF)/no_source.sv $(RESET_REACH_TOP_SUB) \
	    > $(RESET_REACH_SELF)/no_source.log 2>&1 || status=$$?; test $$status -eq 2
	grep -q '^ERROR reset-reach: grapnel_edh has no net reg_rst_async' $(RESET_REACH_SELF)/no_source.log

	awk '/u_reg_port\.held_we\$$/ { inside = 1 } inside && /\.D\(/ { sub(/\.D\([^)]*\)/, ".D(reg_rst_async)"); inside = 0; done = 1 } \
	     { print } END { exit !done }' $(TOP_BUILD)/1_synth.v > $(RESET_REACH_SELF)/held_we.v
	status=0; $(RESET_REACH) $(RESET_REACH_SELF)/held_we netlist $(RESET_REACH_SELF)/held_we.v $(LANE_VIEWS)/edh_lane_tt.lib \
	    > $(RESET_REACH_SELF)/held_we.log 2>&1 || status=$$?; test $$status -eq 1
	grep -q '^FAIL reg_rst_async -> u_reg_port\.held_we\$$_DFFE_PP_/D: not the first stage' $(RESET_REACH_SELF)/held_we.log

	awk '!done && /^  BUFx2_ASAP7_75t_[LR] / { sub(/BUFx2_ASAP7_75t_/, "BUFx2_ABSENT_"); done = 1 } { print } END { exit !done }' \
	    $(TOP_BUILD)/1_synth.v > $(RESET_REACH_SELF)/absent_cell.v
	status=0; $(RESET_REACH) $(RESET_REACH_SELF)/absent_cell netlist $(RESET_REACH_SELF)/absent_cell.v $(LANE_VIEWS)/edh_lane_tt.lib \
	    > $(RESET_REACH_SELF)/absent_cell.log 2>&1 || status=$$?; test $$status -eq 2
	grep -q '^ERROR reset-reach: cells of unknown type: BUFx2_ABSENT_[LR]$$' $(RESET_REACH_SELF)/absent_cell.log
	@echo "reset-reach-selftest: every bad input failed on its own item"
