# ============================================================================
# lane.mk : edh_lane from synthesis to GDS
# ============================================================================

LANE_BUILD    ?= build/edh_lane
LANE_TOP_RTL  := rtl/grapnel_edh.sv rtl/edh_reg_% rtl/edh_cfg_% rtl/edh_cdc_% rtl/edh_reset_% rtl/edh_sync2.sv
LANE_RTL      ?= $(sort $(filter-out $(LANE_TOP_RTL),$(wildcard rtl/edh_*.sv)))
LANE_STAGE    := env EDH_PERIOD_PS=$(FLOW_PERIOD_PS) flow/common/run_stage.sh
LANE_TARGETS  ?= flow/edh_lane/targets.tcl
LANE_OPENROAD := env BUILD_DIR=$(LANE_BUILD) TARGETS=$(LANE_TARGETS) QT_QPA_PLATFORM=offscreen \
                 openroad -no_init -exit -threads 4
LANE_COMMON   := flow/common/views.tcl flow/common/pins.tcl flow/common/scan.tcl
LANE_SDC      := constraints/edh_lane.func.sdc
LANE_REPORT   := flow/common/report.tcl flow/common/stages.tcl
LANE_KIT      := $(FLOW_HOME)/platforms/asap7
LANE_KIT_LEFS := $(foreach vt,L R SL,$(LANE_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
LANE_KIT_GDS  := $(foreach vt,L R SL,$(LANE_KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

CHECK_OPENROAD := openroad -no_init -exit tests/floorplan_check/check_floorplan.tcl
CHECK_BUILD    := build/floorplan_check

.PHONY: lane-synth lane-floorplan lane-pdn lane-place lane-cts lane-grt lane-route lane-timing lane-final
.PHONY: floorplan-check-lane floorplan-check-lane-final floorplan-check-selftest

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
lane-synth:
	$(LANE_STAGE) synth $(LANE_BUILD) \
	    --in $(LANE_RTL) $(LANE_SDC) flow/edh_lane/config.mk flow/edh_lane/synth.sh \
	    --out $(LANE_BUILD)/1_synth.v \
	    -- env BUILD_DIR=$(LANE_BUILD) LANE_RTL="$(LANE_RTL)" flow/edh_lane/synth.sh

lane-floorplan: lane-synth
	$(LANE_STAGE) floorplan $(LANE_BUILD) \
	    --in $(LANE_BUILD)/1_synth.v flow/edh_lane/floorplan.tcl $(LANE_TARGETS) \
	         $(LANE_COMMON) $(LANE_SDC) \
	    --out $(LANE_BUILD)/2_floorplan.odb \
	    -- $(LANE_OPENROAD) flow/edh_lane/floorplan.tcl

lane-pdn: lane-floorplan
	$(LANE_STAGE) pdn $(LANE_BUILD) \
	    --in $(LANE_BUILD)/2_floorplan.odb flow/edh_lane/pdn.tcl $(LANE_TARGETS) $(LANE_COMMON) \
	    --out $(LANE_BUILD)/2_pdn.odb \
	    -- $(LANE_OPENROAD) flow/edh_lane/pdn.tcl

lane-place: lane-pdn
	$(LANE_STAGE) scan $(LANE_BUILD) \
	    --in $(LANE_BUILD)/2_pdn.odb flow/edh_lane/scan.tcl $(LANE_COMMON) \
	    --out $(LANE_BUILD)/2_scan.odb \
	    -- $(LANE_OPENROAD) flow/edh_lane/scan.tcl
	$(LANE_STAGE) place $(LANE_BUILD) \
	    --in $(LANE_BUILD)/2_scan.odb flow/edh_lane/place.tcl flow/edh_lane/reserve.tcl flow/common/spares.tcl $(LANE_TARGETS) \
	         $(LANE_COMMON) $(LANE_REPORT) $(LANE_SDC) \
	    --out $(LANE_BUILD)/3_place.odb $(LANE_BUILD)/scan_chains_place.txt $(LANE_BUILD)/spares.txt \
	    -- $(LANE_OPENROAD) flow/edh_lane/place.tcl

lane-cts: lane-place
	$(LANE_STAGE) cts $(LANE_BUILD) \
	    --in $(LANE_BUILD)/3_place.odb $(LANE_BUILD)/scan_chains_place.txt flow/edh_lane/cts.tcl \
	         flow/edh_lane/clock_balance.tcl flow/edh_lane/reserve.tcl $(LANE_COMMON) $(LANE_REPORT) $(LANE_SDC) \
	    --out $(LANE_BUILD)/4_cts.odb $(LANE_BUILD)/scan_chains.txt \
	    -- $(LANE_OPENROAD) flow/edh_lane/cts.tcl

lane-grt: lane-cts
	$(LANE_STAGE) grt $(LANE_BUILD) \
	    --in $(LANE_BUILD)/4_cts.odb flow/edh_lane/global_route.tcl flow/edh_lane/reserve.tcl $(LANE_TARGETS) \
	         $(LANE_COMMON) $(LANE_REPORT) $(LANE_SDC) \
	    --out $(LANE_BUILD)/5_1_grt.odb \
	    -- $(LANE_OPENROAD) flow/edh_lane/global_route.tcl

lane-route: lane-grt
	$(LANE_STAGE) route $(LANE_BUILD) \
	    --in $(LANE_BUILD)/5_1_grt.odb flow/edh_lane/detail_route.tcl $(LANE_TARGETS) $(LANE_COMMON) \
	    --out $(LANE_BUILD)/5_2_route.odb \
	    -- $(LANE_OPENROAD) flow/edh_lane/detail_route.tcl

lane-timing: lane-route
	$(LANE_STAGE) timing $(LANE_BUILD) \
	    --in $(LANE_BUILD)/5_2_route.odb flow/edh_lane/timing_eco.tcl flow/common/timing_eco.tcl \
	         flow/common/apply_swaps.tcl flow/common/names.tcl $(LANE_COMMON) $(LANE_SDC) \
	    --out $(LANE_BUILD)/5_3_timing.odb $(LANE_BUILD)/5_3_swaps.txt $(LANE_BUILD)/reports/5_3_timing_eco.rpt \
	    -- sh -c '$(LANE_OPENROAD) flow/edh_lane/timing_eco.tcl && \
	              env SWAP_FROM=$(LANE_BUILD)/5_2_route.odb SWAP_LIST=$(LANE_BUILD)/5_3_swaps.txt \
	                  SWAP_TO=$(LANE_BUILD)/5_3_timing.odb openroad -no_init -exit flow/common/apply_swaps.tcl'

# Final database, parasitics, clock-pin slew and GDS of the lane build
# folder $(1) from its routed database $(2), which the ECO revision uses
# too. The clock-pin slew is read at the typical corner, in a session of
# its own.
define lane_final_steps
	$(LANE_STAGE) final $(1) \
	    --in $(1)/$(2) flow/edh_lane/final.tcl flow/common/names.tcl flow/common/spares.tcl \
	         $(LANE_COMMON) $(LANE_REPORT) $(LANE_SDC) \
	    --out $(1)/6_final.odb $(1)/6_final.def $(1)/6_final.v $(1)/6_final.spef \
	    -- env BUILD_DIR=$(1) FINAL_FROM=$(2) TARGETS=$(LANE_TARGETS) QT_QPA_PLATFORM=offscreen \
	       openroad -no_init -exit -threads 4 flow/edh_lane/final.tcl
	$(LANE_STAGE) clock_slew $(1) \
	    --in $(1)/6_final.odb $(1)/6_final.spef flow/common/clock_slew.tcl \
	         $(LANE_COMMON) $(LANE_SDC) \
	    --out $(1)/reports/6_final_clock_slew.rpt \
	    -- env SLEW_ODB=$(1)/6_final.odb SLEW_SPEF=$(1)/6_final.spef \
	       SLEW_SDC=$(LANE_SDC) SLEW_FLAVOURS="L R SL" SLEW_CORNER=tt SLEW_LIMIT_PS=60 \
	       SLEW_LIBS=$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib \
	       SLEW_REPORT=$(1)/reports/6_final_clock_slew.rpt \
	       openroad -no_init -exit -threads 4 flow/common/clock_slew.tcl
	$(LANE_STAGE) gds $(1) \
	    --in $(1)/6_final.def flow/common/stream_gds.sh \
	    --out $(1)/6_final.gds \
	    -- flow/common/stream_gds.sh edh_lane $(1)/6_final.def $(1)/6_final.gds \
	       --lef $(LANE_KIT_LEFS) $(LANE_KIT)/lef/fakeram_256x64.lef \
	       --gds $(LANE_KIT_GDS)
endef

lane-final: lane-timing
	$(call lane_final_steps,$(LANE_BUILD),5_3_timing.odb)

# ----------------------------------------------------------------------------
# Floorplan check
# ----------------------------------------------------------------------------
floorplan-check-lane: lane-place
	env CHECK_ODB=$(LANE_BUILD)/3_place.odb CHECK_LEVEL=edh_lane \
	    CHECK_TARGETS=$(LANE_TARGETS) CHECK_SPARES=$(LANE_BUILD)/spares.txt $(CHECK_OPENROAD)

# The spares again on the final database, where the flip-flops are held too
floorplan-check-lane-final: lane-final
	env CHECK_ODB=$(LANE_BUILD)/6_final.odb CHECK_LEVEL=edh_lane \
	    CHECK_TARGETS=$(LANE_TARGETS) CHECK_SPARES=$(LANE_BUILD)/spares.txt CHECK_SPARES_HELD=1 CHECK_FINAL=1 \
	    $(CHECK_OPENROAD)

# Each bad input must fail on its own item: a targets file asking for seven
# chains, a database with one contone pin moved to the east edge, one
# with a spare moved, a spare input untied and a spare output driving a net,
# and one with the flip-flop after a spare flip-flop moved 110 um away.
floorplan-check-selftest: lane-place
	mkdir -p $(CHECK_BUILD)
	sed 's/^set target(chains) .*/set target(chains)              7/' $(LANE_TARGETS) \
	    > $(CHECK_BUILD)/targets_7_chains.tcl
	grep -q '^set target(chains) *7$$' $(CHECK_BUILD)/targets_7_chains.tcl
	! env CHECK_ODB=$(LANE_BUILD)/3_place.odb CHECK_LEVEL=edh_lane \
	    CHECK_TARGETS=$(CHECK_BUILD)/targets_7_chains.tcl $(CHECK_OPENROAD) \
	    > $(CHECK_BUILD)/chains.log 2>&1
	grep -q '^FAIL chains ' $(CHECK_BUILD)/chains.log
	env CHECK_ODB=$(LANE_BUILD)/3_place.odb MOVED_ODB=$(CHECK_BUILD)/moved_pin.odb \
	    openroad -no_init -exit tests/floorplan_check/move_pin.tcl > $(CHECK_BUILD)/move_pin.log 2>&1
	! env CHECK_ODB=$(CHECK_BUILD)/moved_pin.odb CHECK_LEVEL=edh_lane \
	    CHECK_TARGETS=$(LANE_TARGETS) $(CHECK_OPENROAD) \
	    > $(CHECK_BUILD)/moved_pin.log 2>&1
	grep -q '^FAIL pin sides .*s_tdata\[0\] (not west)' $(CHECK_BUILD)/moved_pin.log
	env CHECK_ODB=$(LANE_BUILD)/3_place.odb SPOILED_ODB=$(CHECK_BUILD)/spoiled_spares.odb \
	    openroad -no_init -exit tests/floorplan_check/spoil_spares.tcl > $(CHECK_BUILD)/spoil_spares.log 2>&1
	! env CHECK_ODB=$(CHECK_BUILD)/spoiled_spares.odb CHECK_LEVEL=edh_lane \
	    CHECK_TARGETS=$(LANE_TARGETS) CHECK_SPARES=$(LANE_BUILD)/spares.txt $(CHECK_OPENROAD) \
	    > $(CHECK_BUILD)/spoiled_spares.log 2>&1
	grep -q '^FAIL spares in place .*spare_i05_nand2_0' $(CHECK_BUILD)/spoiled_spares.log
	grep -q '^FAIL spare inputs tied .*spare_i10_ao22_1/A1' $(CHECK_BUILD)/spoiled_spares.log
	grep -q '^FAIL spare outputs open .*spare_i20_inv_0/Y' $(CHECK_BUILD)/spoiled_spares.log
	grep -q '^FAIL spare outputs open .*spare_i25_tie_hi/H' $(CHECK_BUILD)/spoiled_spares.log
	env CHECK_ODB=$(LANE_BUILD)/3_place.odb STRETCHED_ODB=$(CHECK_BUILD)/stretched_link.odb \
	    openroad -no_init -exit tests/floorplan_check/stretch_link.tcl > $(CHECK_BUILD)/stretch_link.log 2>&1
	! env CHECK_ODB=$(CHECK_BUILD)/stretched_link.odb CHECK_LEVEL=edh_lane \
	    CHECK_TARGETS=$(LANE_TARGETS) CHECK_SPARES=$(LANE_BUILD)/spares.txt $(CHECK_OPENROAD) \
	    > $(CHECK_BUILD)/stretched_link.log 2>&1
	grep -q '^FAIL spare scan links .*spare_i00_ff_1 to ' $(CHECK_BUILD)/stretched_link.log
	grep -q 'floorplan check edh_lane: [0-9]* passed, 1 failed' $(CHECK_BUILD)/stretched_link.log
	@echo "floorplan check selftest: every bad input failed as expected"
