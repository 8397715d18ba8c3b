# ============================================================================
# grade.mk : path groups of the routed levels at one speed grade
# ============================================================================

GROUPS_DIR ?= $(OWN_DIR)/groups_$(EDH_PERIOD_PS)

GROUPS_RUN  = env EDH_PERIOD_PS=$(EDH_PERIOD_PS) LANE_NETLIST=$(LANE_NETLIST) TOP_NETLIST=$(TOP_NETLIST) \
              LANE_SPEF_SS=$(LANE_SPEF_SS) LANE_SPEF_FF=$(LANE_SPEF_FF) \
              TOP_SPEF_SS=$(TOP_SPEF_SS) TOP_SPEF_FF=$(TOP_SPEF_FF)

.PHONY: grade-groups grade-groups-selftest

grade-groups:
	$(GROUPS_RUN) GROUPS_DIR=$(GROUPS_DIR) tests/grade/run_groups.sh

# Each bad input must fail on its own item, on the lane at SS: the SRAM
# write group with an end pattern that no pin matches, a lane SPEF with
# one net left, and a missing netlist.
GROUPS_SELF     := $(GROUPS_DIR)/selftest
GROUPS_SELF_RUN := GROUPS_LEVELS=edh_lane GROUPS_CORNERS=SS tests/grade/run_groups.sh

grade-groups-selftest:
	rm -rf $(GROUPS_SELF)
	mkdir -p $(GROUPS_SELF)

	! $(GROUPS_RUN) GROUPS_DIR=$(GROUPS_SELF)/no_match \
	    GROUPS_OVERRIDE='sram_write {{{} {^g_ink\[\d\]\.u_linebuf\.u_sram\.u_ram/absent_in}}}' \
	    $(GROUPS_SELF_RUN) > $(GROUPS_SELF)/no_match.log 2>&1
	grep -q '^FAIL group sram_write .*0 ends' $(GROUPS_SELF)/no_match.log
	grep -q '^SLACK group sram_read ' $(GROUPS_SELF)/no_match.log

	awk '/^\*D_NET/ { nets++ } nets <= 1' $(LANE_SPEF_SS) > $(GROUPS_SELF)/one_net.spef
	test "$$(grep -c '^\*D_NET' $(GROUPS_SELF)/one_net.spef)" -eq 1
	! $(GROUPS_RUN) GROUPS_DIR=$(GROUPS_SELF)/one_net LANE_SPEF_SS=$(GROUPS_SELF)/one_net.spef \
	    $(GROUPS_SELF_RUN) > $(GROUPS_SELF)/one_net.log 2>&1
	grep -Eq '^FAIL parasitics +[1-9][0-9]* loaded drivers without parasitics' $(GROUPS_SELF)/one_net.log

	! $(GROUPS_RUN) GROUPS_DIR=$(GROUPS_SELF)/absent LANE_NETLIST=$(GROUPS_SELF)/absent.v \
	    $(GROUPS_SELF_RUN) > $(GROUPS_SELF)/absent.log 2>&1
	grep -q '^FAIL inputs .*absent\.v' $(GROUPS_SELF)/absent.log
	@echo "path groups selftest: every bad input failed on its own item"
