# ============================================================================
# signoff_own.mk : flat timing and block targets beyond sign-off
# ============================================================================

# Each grade reads its own sign-off runs (edh_lane at 850 MHz,
# edh_lane_g1000 at 1 GHz) and writes its own folder.
OWN_DIR     ?= build/own$(GRADE_SUFFIX)
SIGNOFF_DIR ?= build/signoff
LANE_SIGNOFF = $(SIGNOFF_DIR)/edh_lane$(GRADE_SUFFIX)
TOP_SIGNOFF  = $(SIGNOFF_DIR)/grapnel_edh$(GRADE_SUFFIX)

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# Final netlists of both levels and the parasitics that sign-off extracts.
# Empty SPEF variables time the netlists without parasitics, which fails
# unless ALLOW_NO_SPEF=1.
TOP_NETLIST   ?= build/grapnel_edh/6_final.v
LANE_NETLIST  ?= build/edh_lane/6_final.v
TOP_SPEF_SS   ?= $(TOP_SIGNOFF)/parasitics/SS.spef
TOP_SPEF_FF   ?= $(TOP_SIGNOFF)/parasitics/FF.spef
LANE_SPEF_SS  ?= $(LANE_SIGNOFF)/parasitics/SS.spef
LANE_SPEF_FF  ?= $(LANE_SIGNOFF)/parasitics/FF.spef
ALLOW_NO_SPEF ?= 0
FLAT_DIR      ?= $(OWN_DIR)/flat_timing

TOP_FLOORPLAN_ODB   ?= build/grapnel_edh/2_1_floorplan.odb
LANE_PLACED_ODB     ?= build/edh_lane/3_place.odb
TOP_FINAL_ODB       ?= build/grapnel_edh/6_final.odb
LANE_FINAL_ODB      ?= build/edh_lane/6_final.odb
LANE_REVISION_ODB   ?=
LANE_BASE_FINAL_ODB ?=
TOP_SIGNOFF_REPORT  ?= $(TOP_SIGNOFF)/report.json
LANE_SIGNOFF_REPORT ?= $(LANE_SIGNOFF)/report.json
TARGETS_DIR         ?= $(OWN_DIR)/targets
LANE_VIEWS          ?= build/lane_views

FLAT_RUN := env EDH_PERIOD_PS=$(EDH_PERIOD_PS) TOP_NETLIST=$(TOP_NETLIST) LANE_NETLIST=$(LANE_NETLIST) ALLOW_NO_SPEF=$(ALLOW_NO_SPEF) \
            TOP_SPEF_SS=$(TOP_SPEF_SS) TOP_SPEF_FF=$(TOP_SPEF_FF) \
            LANE_SPEF_SS=$(LANE_SPEF_SS) LANE_SPEF_FF=$(LANE_SPEF_FF)

TARGETS_ENV := EDH_PERIOD_PS=$(EDH_PERIOD_PS) TOP_FLOORPLAN_ODB=$(TOP_FLOORPLAN_ODB) LANE_PLACED_ODB=$(LANE_PLACED_ODB) \
               LANE_REVISION_ODB=$(LANE_REVISION_ODB) LANE_BASE_FINAL_ODB=$(LANE_BASE_FINAL_ODB) \
               TOP_FINAL_ODB=$(TOP_FINAL_ODB) LANE_FINAL_ODB=$(LANE_FINAL_ODB) FLAT_DIR=$(FLAT_DIR) \
               TOP_SIGNOFF_REPORT=$(TOP_SIGNOFF_REPORT) LANE_SIGNOFF_REPORT=$(LANE_SIGNOFF_REPORT) \
               CONSTRAINTS_DIR=constraints TARGETS_OUT=$(TARGETS_DIR)
TARGETS_RUN := openroad -python -no_splash -exit tests/targets/check_targets.py

.PHONY: flat-timing flat-timing-selftest targets-check targets-check-selftest

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------
flat-timing:
	$(FLAT_RUN) FLAT_DIR=$(FLAT_DIR) tests/flat_timing/run_flat_timing.sh

# Each bad input must fail on its own item, in the functional mode at SS: a
# top netlist whose third lane names a module that no netlist holds, an SDC
# whose core_clk is made at 600 ps instead of the grade's period, a lane
# SPEF with one net left, a missing netlist, and a run without parasitics.
FLAT_SELF     := $(OWN_DIR)/flat_timing_selftest
FLAT_SELF_RUN := FLAT_MODES=func FLAT_CORNERS=SS tests/flat_timing/run_flat_timing.sh

flat-timing-selftest:
	mkdir -p $(FLAT_SELF)
	sed 's/^\( *\)edh_lane \(\\g_lane\[2\]\.u_lane \)/\1edh_lane_absent \2/' $(TOP_NETLIST) > $(FLAT_SELF)/top_lane_absent.v
	grep -q 'edh_lane_absent \\g_lane\[2\]' $(FLAT_SELF)/top_lane_absent.v
	! $(FLAT_RUN) TOP_NETLIST=$(FLAT_SELF)/top_lane_absent.v FLAT_DIR=$(FLAT_SELF)/lane_absent \
	    $(FLAT_SELF_RUN) > $(FLAT_SELF)/lane_absent.log 2>&1
	grep -q '^FAIL link .*g_lane\[2\]\.u_lane (edh_lane_absent)' $(FLAT_SELF)/lane_absent.log
	grep -q '^FAIL lanes .* 4 edh_lane instances' $(FLAT_SELF)/lane_absent.log

	sed 's/^\(create_clock -name core_clk\) -period $$period /\1 -period 600 /' constraints/grapnel_edh.func.sdc > $(FLAT_SELF)/period_600.sdc
	grep -q 'core_clk -period 600 ' $(FLAT_SELF)/period_600.sdc
	! $(FLAT_RUN) FLAT_SDC=$(FLAT_SELF)/period_600.sdc FLAT_DIR=$(FLAT_SELF)/period_600 \
	    $(FLAT_SELF_RUN) > $(FLAT_SELF)/period_600.log 2>&1
	grep -q '^FAIL setup ' $(FLAT_SELF)/period_600.log

	awk '/^\*D_NET/ { nets++ } nets <= 1' $(LANE_SPEF_SS) > $(FLAT_SELF)/lane_one_net.spef
	test "$$(grep -c '^\*D_NET' $(FLAT_SELF)/lane_one_net.spef)" -eq 1
	! $(FLAT_RUN) LANE_SPEF_SS=$(FLAT_SELF)/lane_one_net.spef FLAT_DIR=$(FLAT_SELF)/one_net \
	    $(FLAT_SELF_RUN) > $(FLAT_SELF)/one_net.log 2>&1
	grep -Eq '^FAIL parasitics +[1-9][0-9]* loaded drivers without parasitics' $(FLAT_SELF)/one_net.log

	! $(FLAT_RUN) LANE_NETLIST=$(FLAT_SELF)/absent.v FLAT_DIR=$(FLAT_SELF)/absent \
	    $(FLAT_SELF_RUN) > $(FLAT_SELF)/absent.log 2>&1
	grep -q '^FAIL inputs .*absent\.v' $(FLAT_SELF)/absent.log

	! $(FLAT_RUN) TOP_SPEF_SS= LANE_SPEF_SS= ALLOW_NO_SPEF=0 FLAT_DIR=$(FLAT_SELF)/no_spef \
	    $(FLAT_SELF_RUN) > $(FLAT_SELF)/no_spef.log 2>&1
	grep -q '^FAIL parasitics .*no SPEF given' $(FLAT_SELF)/no_spef.log
	@echo "flat timing selftest: every bad input failed on its own item"

# ----------------------------------------------------------------------------
# Block targets
# ----------------------------------------------------------------------------
# The port-register item reads the arrivals that flat-timing writes, so
# flat-timing runs first.
targets-check:
	env $(TARGETS_ENV) $(TARGETS_RUN)

# One run with a bad input for every item: lanes counted by their outline,
# a lane with every cell in SLVT, a port register 1 ns late in the shift
# mode, a functional table timed 176 ps off the grade's period, a lane drop
# of 1.7%, and an SDC with a clock-path slew limit; and a second run of a
# revision whose final lane database is absent.
TARGETS_SELF := $(OWN_DIR)/targets_selftest

targets-check-selftest:
	rm -rf $(TARGETS_SELF)
	mkdir -p $(TARGETS_SELF)/flat $(TARGETS_SELF)/constraints

	awk '$$1 == "SIZE" { printf "set content_area(edh_lane) %.3f\n", $$2 * $$4 }' $(LANE_VIEWS)/edh_lane.lef \
	    > $(TARGETS_SELF)/lane_outline_area.tcl
	grep -q '^set content_area(edh_lane) [0-9]' $(TARGETS_SELF)/lane_outline_area.tcl

	env SWAP_IN_ODB=$(LANE_FINAL_ODB) SWAP_OUT_ODB=$(TARGETS_SELF)/lane_slvt.odb \
	    openroad -python -no_splash -exit tests/targets/swap_to_slvt.py

	cp $(FLAT_DIR)/*_port_clock.tsv $(TARGETS_SELF)/flat/
	awk -F '\t' 'BEGIN { OFS = "\t" } NR == 2 { $$8 += 1000 } { print }' $(FLAT_DIR)/shift_SS_port_clock.tsv \
	    > $(TARGETS_SELF)/flat/shift_SS_port_clock.tsv
	! cmp -s $(FLAT_DIR)/shift_SS_port_clock.tsv $(TARGETS_SELF)/flat/shift_SS_port_clock.tsv
	awk -F '\t' 'BEGIN { OFS = "\t" } NR > 1 { $$4 = sprintf("%.1f", $$4 + 176) } { print }' \
	    $(FLAT_DIR)/func_FF_port_clock.tsv > $(TARGETS_SELF)/flat/func_FF_port_clock.tsv
	! cmp -s $(FLAT_DIR)/func_FF_port_clock.tsv $(TARGETS_SELF)/flat/func_FF_port_clock.tsv

	printf '{"figures": {"ir_drop_pct": 1.7}}\n' > $(TARGETS_SELF)/lane_report.json
	printf '{"figures": {"ir_drop_pct": 1.4}}\n' > $(TARGETS_SELF)/top_report.json

	cp constraints/*.sdc $(TARGETS_SELF)/constraints/
	echo 'set_max_transition 60 -clock_path [all_clocks]' >> $(TARGETS_SELF)/constraints/grapnel_edh.func.sdc

	! env $(TARGETS_ENV) TARGETS_OUT=$(TARGETS_SELF)/out LANE_AREA_FILE=$(TARGETS_SELF)/lane_outline_area.tcl \
	    LANE_FINAL_ODB=$(TARGETS_SELF)/lane_slvt.odb FLAT_DIR=$(TARGETS_SELF)/flat \
	    LANE_SIGNOFF_REPORT=$(TARGETS_SELF)/lane_report.json TOP_SIGNOFF_REPORT=$(TARGETS_SELF)/top_report.json \
	    CONSTRAINTS_DIR=$(TARGETS_SELF)/constraints \
	    $(TARGETS_RUN) > $(TARGETS_SELF)/selftest.log 2>&1
	grep -q '^FAIL utilization ' $(TARGETS_SELF)/selftest.log
	grep -q '^FAIL slvt edh_lane ' $(TARGETS_SELF)/selftest.log
	grep -q '^FAIL slvt block ' $(TARGETS_SELF)/selftest.log
	grep -q '^FAIL port skew shift SS ' $(TARGETS_SELF)/selftest.log
	grep -q "^FAIL port skew func FF .*the grade's period is $(EDH_PERIOD_PS).0 ps" $(TARGETS_SELF)/selftest.log
	grep -q '^FAIL ir drop edh_lane ' $(TARGETS_SELF)/selftest.log
	grep -q '^PASS ir drop grapnel_edh ' $(TARGETS_SELF)/selftest.log
	grep -q '^FAIL ir drop lane and top ' $(TARGETS_SELF)/selftest.log
	grep -q '^FAIL clock-path slew .*grapnel_edh.func.sdc' $(TARGETS_SELF)/selftest.log

	! env $(TARGETS_ENV) TARGETS_OUT=$(TARGETS_SELF)/revision LANE_REVISION_ODB=$(TARGETS_SELF)/absent.odb \
	    LANE_BASE_FINAL_ODB=$(LANE_FINAL_ODB) $(TARGETS_RUN) > $(TARGETS_SELF)/revision.log 2>&1
	grep -q '^FAIL utilization .*absent\.odb' $(TARGETS_SELF)/revision.log
	@echo "targets check selftest: every bad input failed on its own item"

# ----------------------------------------------------------------------------
# Resolve loops of the final lane
# ----------------------------------------------------------------------------
LOOPS_DIR  ?= $(OWN_DIR)/loops
LOOPS_SELF := $(LOOPS_DIR)/selftest
LOOPS_RUN  := env EDH_PERIOD_PS=$(EDH_PERIOD_PS) LANE_NETLIST=$(LANE_NETLIST) LANE_SPEF_SS=$(LANE_SPEF_SS)

.PHONY: lane-loops lane-loops-selftest

lane-loops:
	$(LOOPS_RUN) LOOPS_DIR=$(LOOPS_DIR) tests/loops/run_lane_loops.sh

# Each bad input must fail on its own item: an SDC whose core_clk is made
# at 600 ps, a missing SPEF, a SPEF with one net left, a netlist whose
# Y resolve unit is renamed, and a netlist with a cell that no Liberty holds.
lane-loops-selftest:
	rm -rf $(LOOPS_SELF)
	mkdir -p $(LOOPS_SELF)

	sed 's/^\(create_clock -name core_clk\) -period $$period /\1 -period 600 /' constraints/edh_lane.func.sdc > $(LOOPS_SELF)/period_600.sdc
	grep -q 'core_clk -period 600 ' $(LOOPS_SELF)/period_600.sdc
	! $(LOOPS_RUN) LOOPS_SDC=$(LOOPS_SELF)/period_600.sdc LOOPS_DIR=$(LOOPS_SELF)/period_600 \
	    tests/loops/run_lane_loops.sh > $(LOOPS_SELF)/period_600.log 2>&1
	for ink in K C M Y; do grep -q "^FAIL setup $$ink " $(LOOPS_SELF)/period_600.log || exit 1; done

	! $(LOOPS_RUN) LANE_SPEF_SS=$(LOOPS_SELF)/absent.spef LOOPS_DIR=$(LOOPS_SELF)/absent \
	    tests/loops/run_lane_loops.sh > $(LOOPS_SELF)/absent.log 2>&1
	grep -q '^FAIL inputs .*absent\.spef' $(LOOPS_SELF)/absent.log

	awk '/^\*D_NET/ { nets++ } nets <= 1' $(LANE_SPEF_SS) > $(LOOPS_SELF)/one_net.spef
	test "$$(grep -c '^\*D_NET' $(LOOPS_SELF)/one_net.spef)" -eq 1
	! $(LOOPS_RUN) LANE_SPEF_SS=$(LOOPS_SELF)/one_net.spef LOOPS_DIR=$(LOOPS_SELF)/one_net \
	    tests/loops/run_lane_loops.sh > $(LOOPS_SELF)/one_net.log 2>&1
	grep -Eq '^FAIL parasitics +[1-9][0-9]* loaded drivers without parasitics' $(LOOPS_SELF)/one_net.log

	sed 's/g_ink\[3\]\.u_resolve\./g_ink[3].u_renamed./g' $(LANE_NETLIST) > $(LOOPS_SELF)/renamed.v
	grep -q 'g_ink\[3\]\.u_renamed\.u_result' $(LOOPS_SELF)/renamed.v
	! $(LOOPS_RUN) LANE_NETLIST=$(LOOPS_SELF)/renamed.v LOOPS_DIR=$(LOOPS_SELF)/renamed \
	    tests/loops/run_lane_loops.sh > $(LOOPS_SELF)/renamed.log 2>&1
	grep -q '^FAIL endpoints Y ' $(LOOPS_SELF)/renamed.log
	grep -Eq '^FAIL parasitics .* [1-9][0-9]* SPEF names not in the netlist' $(LOOPS_SELF)/renamed.log

	sed 's/^\( *\)SDFHx4_ASAP7_75t_L \(\\rst_q\$$_DFF_P_ \)/\1SDFHx4_absent \2/' $(LANE_NETLIST) > $(LOOPS_SELF)/cell_absent.v
	grep -q 'SDFHx4_absent \\rst_q' $(LOOPS_SELF)/cell_absent.v
	! $(LOOPS_RUN) LANE_NETLIST=$(LOOPS_SELF)/cell_absent.v LOOPS_DIR=$(LOOPS_SELF)/cell_absent \
	    tests/loops/run_lane_loops.sh > $(LOOPS_SELF)/cell_absent.log 2>&1
	grep -q '^FAIL link .*rst_q.*(SDFHx4_absent)' $(LOOPS_SELF)/cell_absent.log
	@echo "lane loops selftest: every bad input failed on its own item"

