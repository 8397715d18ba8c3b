# ============================================================================
# spare_reach.mk : spare islands against the reach of every cell
# ============================================================================

REACH_DIR        ?= $(OWN_DIR)/spare_reach
REACH_LANE_BUILD ?= $(LANE_BUILD)
REACH_TOP_BUILD  ?= $(TOP_BUILD)
REACH_LANE_ODB   ?= $(REACH_LANE_BUILD)/6_final.odb
REACH_LANE_SPEF  ?= $(REACH_LANE_BUILD)/6_final.spef
REACH_TOP_ODB    ?= $(REACH_TOP_BUILD)/6_final.odb
REACH_TOP_SPEF   ?= $(REACH_TOP_BUILD)/6_final.spef
REACH_LANE_LIB   ?= $(LANE_VIEWS)/edh_lane_ss.lib
REACH_RUN        := tests/spare_reach/run_reach.sh

# A revision made on the routed base keeps the base's spare lists, less
# the spares that its change took (REACH_LANE_TAKEN, REACH_TOP_TAKEN)
REACH_LANE_SPARES ?= $(REACH_LANE_BUILD)/spares.txt
REACH_TOP_SPARES  ?= $(REACH_TOP_BUILD)/spares.txt
REACH_LANE_TAKEN  ?=
REACH_TOP_TAKEN   ?=

REACH_LANE := env EDH_PERIOD_PS=$(EDH_PERIOD_PS) REACH_LEVEL=lane REACH_ODB=$(REACH_LANE_ODB) REACH_SPEF=$(REACH_LANE_SPEF) \
              REACH_SPARES=$(REACH_LANE_SPARES) REACH_SDC=constraints/edh_lane.func.sdc
REACH_TOP  := env EDH_PERIOD_PS=$(EDH_PERIOD_PS) REACH_LEVEL=top REACH_ODB=$(REACH_TOP_ODB) REACH_SPEF=$(REACH_TOP_SPEF) \
              REACH_SPARES=$(REACH_TOP_SPARES) REACH_SDC=constraints/grapnel_edh.func.sdc \
              REACH_LANE_LIB=$(REACH_LANE_LIB)

# $(call reach_free,LIST,TAKEN,OUT): the spare list without the taken
# spares, each of which must have been on it
define reach_free
	mkdir -p $(dir $(3))
	awk 'FILENAME == ARGV[1] { if ($$1 !~ /^#/ && NF) taken[$$1] = 1; next } !($$1 in taken)' \
	    $(or $(2),/dev/null) $(1) > $(3)
	test "$$(( $$(grep -c '^spare_' $(1)) - $$(grep -c '^spare_' $(3)) ))" -eq "$$(grep -c '^spare_' $(or $(2),/dev/null))"
endef

.PHONY: spare-reach-lane spare-reach-top spare-reach-selftest

# ----------------------------------------------------------------------------
# Final databases
# ----------------------------------------------------------------------------
spare-reach-lane:
	$(call reach_free,$(REACH_LANE_SPARES),$(REACH_LANE_TAKEN),$(REACH_DIR)/lane/spares_free.txt)
	$(REACH_LANE) REACH_SPARES=$(REACH_DIR)/lane/spares_free.txt REACH_OUT=$(REACH_DIR)/lane $(REACH_RUN)

spare-reach-top:
	$(call reach_free,$(REACH_TOP_SPARES),$(REACH_TOP_TAKEN),$(REACH_DIR)/top/spares_free.txt)
	$(REACH_TOP) REACH_SPARES=$(REACH_DIR)/top/spares_free.txt REACH_OUT=$(REACH_DIR)/top $(REACH_RUN)

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------
# Each bad input must fail on its own item, and a rule's item must count
# more failing cells than on the good input, which may fail too. Lane: a
# missing SPEF, a spare list with a short line, one with comments only,
# one without the 2 x 2 islands i09, i10, i17 and i18, the reach cost
# doubled, a list without the lattice's two lower rows (i00 to i15), and
# an SDC that sets every path to and from the SRAMs false. Top: a list
# without the channel's islands, and one without the reg_clk spare
# flip-flops.
REACH_SELF      := $(REACH_DIR)/selftest
REACH_MORE      := tests/spare_reach/more_failing.sh
LANE_SPARE_LIST := $(REACH_LANE_SPARES)
TOP_SPARE_LIST  := $(REACH_TOP_SPARES)

spare-reach-selftest:
	rm -rf $(REACH_SELF)
	mkdir -p $(REACH_SELF)

	-$(REACH_LANE) REACH_OUT=$(REACH_SELF)/good_lane $(REACH_RUN) > $(REACH_SELF)/good_lane.log 2>&1
	grep -Eq '^spare reach lane: [0-9]+ passed, [0-9]+ failed$$' $(REACH_SELF)/good_lane.log

	! $(REACH_LANE) REACH_SPEF=$(REACH_SELF)/absent.spef REACH_OUT=$(REACH_SELF)/absent \
	    $(REACH_RUN) > $(REACH_SELF)/absent.log 2>&1
	grep -q '^FAIL inputs .*absent\.spef' $(REACH_SELF)/absent.log

	cp $(LANE_SPARE_LIST) $(REACH_SELF)/short_line.txt
	echo 'spare_i00_nand2_9 NAND2x1_ASAP7_75t_L 3.024' >> $(REACH_SELF)/short_line.txt
	! $(REACH_LANE) REACH_SPARES=$(REACH_SELF)/short_line.txt REACH_OUT=$(REACH_SELF)/short_line \
	    $(REACH_RUN) > $(REACH_SELF)/short_line.log 2>&1
	grep -q '^FAIL spare list .*1 unparsed lines' $(REACH_SELF)/short_line.log

	grep '^#' $(LANE_SPARE_LIST) > $(REACH_SELF)/comments_only.txt
	! $(REACH_LANE) REACH_SPARES=$(REACH_SELF)/comments_only.txt REACH_OUT=$(REACH_SELF)/comments_only \
	    $(REACH_RUN) > $(REACH_SELF)/comments_only.log 2>&1
	grep -q '^FAIL spare list .*no spare listed' $(REACH_SELF)/comments_only.log

	grep -Ev '^spare_i(09|10|17|18)_' $(LANE_SPARE_LIST) > $(REACH_SELF)/hole.txt
	test "$$(grep -c '^spare_' $(REACH_SELF)/hole.txt)" -eq "$$(( $$(grep -c '^spare_' $(LANE_SPARE_LIST)) - 92 ))"
	! $(REACH_LANE) REACH_SPARES=$(REACH_SELF)/hole.txt REACH_OUT=$(REACH_SELF)/hole \
	    $(REACH_RUN) > $(REACH_SELF)/hole.log 2>&1
	grep -Eq '^FAIL near island +[0-9]+ of [0-9]+ cells above the SRAM row farther than 12 um' $(REACH_SELF)/hole.log
	$(REACH_MORE) 'near island' $(REACH_SELF)/good_lane.log $(REACH_SELF)/hole.log

	! $(REACH_LANE) REACH_COST="3.54 0.0112" REACH_OUT=$(REACH_SELF)/cost \
	    $(REACH_RUN) > $(REACH_SELF)/cost.log 2>&1
	grep -Eq '^FAIL reach above row +[0-9]+ of [0-9]+ timed cells above the SRAM row without 4 islands' \
	    $(REACH_SELF)/cost.log
	$(REACH_MORE) 'reach above row' $(REACH_SELF)/good_lane.log $(REACH_SELF)/cost.log

	grep -Ev '^spare_i(0[0-9]|1[0-5])_' $(LANE_SPARE_LIST) > $(REACH_SELF)/low_rows.txt
	test "$$(grep -c '^spare_' $(REACH_SELF)/low_rows.txt)" -eq "$$(( $$(grep -c '^spare_' $(LANE_SPARE_LIST)) - 368 ))"
	! $(REACH_LANE) REACH_SPARES=$(REACH_SELF)/low_rows.txt REACH_OUT=$(REACH_SELF)/low_rows \
	    $(REACH_RUN) > $(REACH_SELF)/low_rows.log 2>&1
	grep -Eq '^FAIL reach beside srams +[0-9]+ of [0-9]+ timed cells beside the SRAMs without 4 islands' \
	    $(REACH_SELF)/low_rows.log
	$(REACH_MORE) 'reach beside srams' $(REACH_SELF)/good_lane.log $(REACH_SELF)/low_rows.log

	cp constraints/edh_lane.func.sdc $(REACH_SELF)/sram_false.sdc
	echo 'set_false_path -to [get_cells {g_ink[*].u_linebuf.u_sram.u_ram}]' >> $(REACH_SELF)/sram_false.sdc
	echo 'set_false_path -from [get_cells {g_ink[*].u_linebuf.u_sram.u_ram}]' >> $(REACH_SELF)/sram_false.sdc
	! $(REACH_LANE) REACH_SDC=$(REACH_SELF)/sram_false.sdc REACH_OUT=$(REACH_SELF)/sram_false \
	    $(REACH_RUN) > $(REACH_SELF)/sram_false.log 2>&1
	grep -Eq '^FAIL sram row nearest +[0-9]+ of [0-9]+ cells beside the SRAMs outside the clock tree untimed' $(REACH_SELF)/sram_false.log
	$(REACH_MORE) 'sram row nearest' $(REACH_SELF)/good_lane.log $(REACH_SELF)/sram_false.log

	-$(REACH_TOP) REACH_OUT=$(REACH_SELF)/good_top $(REACH_RUN) > $(REACH_SELF)/good_top.log 2>&1
	grep -Eq '^spare reach top: [0-9]+ passed, [0-9]+ failed$$' $(REACH_SELF)/good_top.log

	grep -Ev '^spare_channel_[0-7]_' $(TOP_SPARE_LIST) > $(REACH_SELF)/no_channel.txt
	test "$$(grep -c '^spare_' $(REACH_SELF)/no_channel.txt)" -eq "$$(( $$(grep -c '^spare_' $(TOP_SPARE_LIST)) - 184 ))"
	! $(REACH_TOP) REACH_SPARES=$(REACH_SELF)/no_channel.txt REACH_OUT=$(REACH_SELF)/no_channel \
	    $(REACH_RUN) > $(REACH_SELF)/no_channel.log 2>&1
	grep -Eq '^FAIL own cell reach +[0-9]+ of [0-9]+ timed own cells without an island within reach' \
	    $(REACH_SELF)/no_channel.log
	$(REACH_MORE) 'own cell reach' $(REACH_SELF)/good_top.log $(REACH_SELF)/no_channel.log

	grep -v ' reg_clk$$' $(TOP_SPARE_LIST) > $(REACH_SELF)/no_reg_clk.txt
	! cmp -s $(TOP_SPARE_LIST) $(REACH_SELF)/no_reg_clk.txt
	! $(REACH_TOP) REACH_SPARES=$(REACH_SELF)/no_reg_clk.txt REACH_OUT=$(REACH_SELF)/no_reg_clk \
	    $(REACH_RUN) > $(REACH_SELF)/no_reg_clk.log 2>&1
	grep -Eq '^FAIL flop spare reach .* no spare flip-flop on reg_clk' $(REACH_SELF)/no_reg_clk.log
	$(REACH_MORE) 'flop spare reach' $(REACH_SELF)/good_top.log $(REACH_SELF)/no_reg_clk.log
	@echo "spare reach selftest: every bad input failed on its own item"
