# ============================================================================
# top.mk : lane views and grapnel_edh from synthesis to GDS
# ============================================================================

TOP_BUILD    ?= build/grapnel_edh
LANE_VIEWS   ?= build/lane_views

# The top is placed on views of the placed lane, which is as far as CI
# takes the lane. The top's clock tree, routing and sign-off need the
# routed lane's views, with its clock tree and parasitics, so those goals
# take the views from the routed lane, and so does LANE_VIEW_FROM=final.
TOP_LATE_GOALS := top-cts top-grt top-route top-final top-views top-eco signoff signoff-top own-signoff \
                  signoff-eco views views-base views-eco views-mask release floorplan-check-top-final \
                  top-mask top-mask-route top-mask-final floorplan-check-top-mask signoff-mask floorplan-check-top-eco
ifneq ($(filter $(TOP_LATE_GOALS),$(MAKECMDGOALS)),)
LANE_VIEW_FROM := final
endif
LANE_VIEW_FROM ?= place
ifeq ($(LANE_VIEW_FROM),final)
LANE_PLACED  := $(LANE_BUILD)/6_final.odb
LANE_SPEF    := $(LANE_BUILD)/6_final.spef
LANE_READY   := lane-final
else
LANE_PLACED  := $(LANE_BUILD)/3_place.odb
LANE_SPEF    :=
LANE_READY   := lane-place
endif
TOP_STAGE    := env EDH_PERIOD_PS=$(FLOW_PERIOD_PS) flow/common/run_stage.sh

# The top's spare plan (Grapnel-EDH specification, section 10.7.3). Its
# default holds the two west islands of logic spares and the channel island
# added after release 1.1 (run T26); TOP_SPARE_MEND=0 builds release 1.1's
# plan, whose reach check fails.
TOP_SPARE_MEND ?= 1
TOP_OPENROAD := env BUILD_DIR=$(TOP_BUILD) LANE_VIEWS=$(LANE_VIEWS) QT_QPA_PLATFORM=offscreen \
                openroad -no_init -exit -threads 4
TOP_COMMON   := flow/common/views.tcl flow/common/stages.tcl flow/grapnel_edh/setup.tcl flow/grapnel_edh/targets.tcl \
                flow/grapnel_edh/reserve.tcl
TOP_SDC      := constraints/grapnel_edh.func.sdc
TOP_REPORT   := flow/common/report.tcl flow/grapnel_edh/lane_clock.tcl
TOP_LANE_LIB := $(LANE_VIEWS)/edh_lane_ss.lib $(LANE_VIEWS)/edh_lane_ff.lib

# The lane's sources stay out of the top's synthesis. yosys-slang gives a
# black-boxed module's cells the parameters of generate blocks inside it,
# which the lane's Liberty view does not have.
TOP_RTL      ?= rtl/grapnel_edh.sv rtl/edh_reg_port.sv rtl/edh_cfg_engine.sv \
                rtl/edh_reset_sync.sv rtl/edh_sync2.sv

LANE_VIEW_SCRIPTS := flow/abstract/lane_views.tcl flow/abstract/edh_lane.view.sdc
LANE_VIEW_RUN     := openroad -no_init -exit -threads 4 flow/abstract/lane_views.tcl

.PHONY: lane-views top-synth top-floorplan top-pdn top-place top-cts top-grt top-route top-final
.PHONY: top-views floorplan-check-top floorplan-check-top-final

# ----------------------------------------------------------------------------
# Lane views
# ----------------------------------------------------------------------------
# One openroad session for each corner, so that no view takes another
# corner's clock-to-output.
lane-views: $(LANE_READY)
	$(TOP_STAGE) lane_view_ss $(LANE_VIEWS) \
	    --in $(LANE_PLACED) $(LANE_SPEF) $(LANE_VIEW_SCRIPTS) \
	    --out $(LANE_VIEWS)/edh_lane_ss.lib $(LANE_VIEWS)/edh_lane.lef $(LANE_VIEWS)/edh_lane.area.tcl \
	    -- env LANE_ODB=$(LANE_PLACED) LANE_SPEF=$(LANE_SPEF) VIEW_DIR=$(LANE_VIEWS) VIEW_CORNER=ss \
	       $(LANE_VIEW_RUN)
	$(TOP_STAGE) lane_view_ff $(LANE_VIEWS) \
	    --in $(LANE_PLACED) $(LANE_SPEF) $(LANE_VIEW_SCRIPTS) \
	    --out $(LANE_VIEWS)/edh_lane_ff.lib \
	    -- env LANE_ODB=$(LANE_PLACED) LANE_SPEF=$(LANE_SPEF) VIEW_DIR=$(LANE_VIEWS) VIEW_CORNER=ff \
	       $(LANE_VIEW_RUN)
	$(TOP_STAGE) lane_view_tt $(LANE_VIEWS) \
	    --in $(LANE_PLACED) $(LANE_SPEF) $(LANE_VIEW_SCRIPTS) \
	    --out $(LANE_VIEWS)/edh_lane_tt.lib \
	    -- env LANE_ODB=$(LANE_PLACED) LANE_SPEF=$(LANE_SPEF) VIEW_DIR=$(LANE_VIEWS) VIEW_CORNER=tt \
	       $(LANE_VIEW_RUN)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
top-synth: lane-views
	$(TOP_STAGE) synth $(TOP_BUILD) \
	    --in $(TOP_RTL) $(TOP_SDC) flow/grapnel_edh/config.mk flow/grapnel_edh/synth.sh \
	         $(LANE_VIEWS)/edh_lane_ss.lib $(LANE_VIEWS)/edh_lane.lef \
	    --out $(TOP_BUILD)/1_synth.v \
	    -- env BUILD_DIR=$(TOP_BUILD) LANE_VIEWS=$(LANE_VIEWS) TOP_RTL="$(TOP_RTL)" \
	       flow/grapnel_edh/synth.sh

top-floorplan: top-synth
	$(TOP_STAGE) floorplan $(TOP_BUILD) \
	    --in $(TOP_BUILD)/1_synth.v flow/grapnel_edh/floorplan.tcl $(TOP_COMMON) $(TOP_SDC) \
	         $(LANE_VIEWS)/edh_lane.lef $(LANE_VIEWS)/edh_lane_ss.lib $(LANE_VIEWS)/edh_lane_ff.lib \
	         $(LANE_VIEWS)/edh_lane.area.tcl \
	    --out $(TOP_BUILD)/2_1_floorplan.odb \
	    -- $(TOP_OPENROAD) flow/grapnel_edh/floorplan.tcl

top-pdn: top-floorplan
	$(TOP_STAGE) pdn $(TOP_BUILD) \
	    --in $(TOP_BUILD)/2_1_floorplan.odb flow/grapnel_edh/pdn.tcl $(TOP_COMMON) \
	    --out $(TOP_BUILD)/2_2_pdn.odb \
	    -- $(TOP_OPENROAD) flow/grapnel_edh/pdn.tcl

top-place: top-pdn
	$(TOP_STAGE) scan $(TOP_BUILD) \
	    --in $(TOP_BUILD)/2_2_pdn.odb flow/grapnel_edh/scan.tcl flow/common/scan.tcl flow/common/spares.tcl \
	         $(TOP_COMMON) \
	    --out $(TOP_BUILD)/2_3_scan.odb $(TOP_BUILD)/scan_chains.txt $(TOP_BUILD)/spares.txt \
	    -- env TOP_SPARE_MEND=$(TOP_SPARE_MEND) $(TOP_OPENROAD) flow/grapnel_edh/scan.tcl
	$(TOP_STAGE) place $(TOP_BUILD) \
	    --in $(TOP_BUILD)/2_3_scan.odb flow/grapnel_edh/place.tcl $(TOP_COMMON) $(TOP_SDC) \
	         $(LANE_VIEWS)/edh_lane.area.tcl \
	    --out $(TOP_BUILD)/3_place.odb \
	    -- $(TOP_OPENROAD) flow/grapnel_edh/place.tcl

top-cts: top-place
	$(TOP_STAGE) cts $(TOP_BUILD) \
	    --in $(TOP_BUILD)/3_place.odb flow/grapnel_edh/cts.tcl $(TOP_COMMON) $(TOP_REPORT) $(TOP_SDC) \
	         $(TOP_LANE_LIB) \
	    --out $(TOP_BUILD)/4_cts.odb \
	    -- $(TOP_OPENROAD) flow/grapnel_edh/cts.tcl

top-grt: top-cts
	$(TOP_STAGE) grt $(TOP_BUILD) \
	    --in $(TOP_BUILD)/4_cts.odb flow/grapnel_edh/global_route.tcl $(TOP_COMMON) $(TOP_REPORT) \
	         $(TOP_SDC) $(TOP_LANE_LIB) \
	    --out $(TOP_BUILD)/5_1_grt.odb \
	    -- $(TOP_OPENROAD) flow/grapnel_edh/global_route.tcl

top-route: top-grt
	$(TOP_STAGE) route $(TOP_BUILD) \
	    --in $(TOP_BUILD)/5_1_grt.odb flow/grapnel_edh/detail_route.tcl flow/grapnel_edh/targets.tcl \
	    --out $(TOP_BUILD)/5_2_route.odb \
	    -- $(TOP_OPENROAD) flow/grapnel_edh/detail_route.tcl

# The lane's GDS is merged into the top's. The clock-pin slew is read at
# the typical corner, in a session of its own.
top-final: top-route
	$(TOP_STAGE) final $(TOP_BUILD) \
	    --in $(TOP_BUILD)/5_2_route.odb flow/grapnel_edh/final.tcl flow/common/names.tcl flow/common/spares.tcl \
	         $(TOP_COMMON) $(TOP_REPORT) \
	         $(TOP_SDC) $(TOP_LANE_LIB) \
	    --out $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.def $(TOP_BUILD)/6_final.v \
	          $(TOP_BUILD)/6_final.spef \
	    -- $(TOP_OPENROAD) flow/grapnel_edh/final.tcl
	$(TOP_STAGE) clock_slew $(TOP_BUILD) \
	    --in $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.spef flow/common/clock_slew.tcl \
	         flow/common/views.tcl $(TOP_SDC) $(LANE_VIEWS)/edh_lane_tt.lib \
	    --out $(TOP_BUILD)/reports/6_final_clock_slew.rpt \
	    -- env SLEW_ODB=$(TOP_BUILD)/6_final.odb SLEW_SPEF=$(TOP_BUILD)/6_final.spef \
	       SLEW_SDC=$(TOP_SDC) SLEW_FLAVOURS="L R" SLEW_CORNER=tt SLEW_LIMIT_PS=60 \
	       SLEW_LIBS=$(LANE_VIEWS)/edh_lane_tt.lib \
	       SLEW_REPORT=$(TOP_BUILD)/reports/6_final_clock_slew.rpt \
	       openroad -no_init -exit -threads 4 flow/common/clock_slew.tcl
	$(TOP_STAGE) gds $(TOP_BUILD) \
	    --in $(TOP_BUILD)/6_final.def $(LANE_BUILD)/6_final.gds $(LANE_VIEWS)/edh_lane.lef \
	         flow/common/stream_gds.sh \
	    --out $(TOP_BUILD)/6_final.gds \
	    -- flow/common/stream_gds.sh grapnel_edh $(TOP_BUILD)/6_final.def $(TOP_BUILD)/6_final.gds \
	       --lef $(filter-out %_SL_1x_220121a.lef,$(LANE_KIT_LEFS)) $(LANE_VIEWS)/edh_lane.lef \
	       --gds $(filter-out %_SL_220121a.gds,$(LANE_KIT_GDS)) $(LANE_BUILD)/6_final.gds

# Hand-off views of the routed top, one openroad session for each corner
TOP_VIEWS     := $(TOP_BUILD)/views
TOP_VIEW_RUN  := env BUILD_DIR=$(TOP_BUILD) LANE_VIEWS=$(LANE_VIEWS) VIEW_DIR=$(TOP_VIEWS) \
                 openroad -no_init -exit -threads 4 flow/abstract/top_views.tcl
TOP_VIEW_IN   := $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.spef flow/abstract/top_views.tcl \
                 flow/abstract/grapnel_edh.view.sdc

top-views: top-final
	$(TOP_STAGE) top_view_ss $(TOP_BUILD) \
	    --in $(TOP_VIEW_IN) $(LANE_VIEWS)/edh_lane_ss.lib \
	    --out $(TOP_VIEWS)/grapnel_edh_ss.lib $(TOP_VIEWS)/grapnel_edh.lef \
	    -- env VIEW_CORNER=ss $(TOP_VIEW_RUN)
	$(TOP_STAGE) top_view_ff $(TOP_BUILD) \
	    --in $(TOP_VIEW_IN) $(LANE_VIEWS)/edh_lane_ff.lib \
	    --out $(TOP_VIEWS)/grapnel_edh_ff.lib \
	    -- env VIEW_CORNER=ff $(TOP_VIEW_RUN)
	$(TOP_STAGE) top_view_tt $(TOP_BUILD) \
	    --in $(TOP_VIEW_IN) $(LANE_VIEWS)/edh_lane_tt.lib \
	    --out $(TOP_VIEWS)/grapnel_edh_tt.lib \
	    -- env VIEW_CORNER=tt $(TOP_VIEW_RUN)

# ----------------------------------------------------------------------------
# Floorplan check
# ----------------------------------------------------------------------------
# The lanes count with their own cells and SRAMs. The bad input counts
# each lane as its whole outline, which must fail utilization.
floorplan-check-top: top-place
	env CHECK_ODB=$(TOP_BUILD)/3_place.odb CHECK_LEVEL=grapnel_edh \
	    CHECK_TARGETS=flow/grapnel_edh/targets.tcl CHECK_BLOCK_AREA=$(LANE_VIEWS)/edh_lane.area.tcl \
	    CHECK_SPARES=$(TOP_BUILD)/spares.txt $(CHECK_OPENROAD)
	mkdir -p $(CHECK_BUILD)
	awk '$$1 == "SIZE" { printf "set content_area(edh_lane) %.3f\n", $$2 * $$4 }' $(LANE_VIEWS)/edh_lane.lef \
	    > $(CHECK_BUILD)/lane_outline_area.tcl
	grep -q '^set content_area(edh_lane) [0-9]' $(CHECK_BUILD)/lane_outline_area.tcl
	! env CHECK_ODB=$(TOP_BUILD)/3_place.odb CHECK_LEVEL=grapnel_edh \
	    CHECK_TARGETS=flow/grapnel_edh/targets.tcl CHECK_BLOCK_AREA=$(CHECK_BUILD)/lane_outline_area.tcl \
	    $(CHECK_OPENROAD) > $(CHECK_BUILD)/lane_outlines.log 2>&1
	grep -q '^FAIL utilization ' $(CHECK_BUILD)/lane_outlines.log
	@echo "floorplan check top: lane outlines failed utilization as expected"

floorplan-check-top-final: top-final
	env CHECK_ODB=$(TOP_BUILD)/6_final.odb CHECK_LEVEL=grapnel_edh \
	    CHECK_TARGETS=flow/grapnel_edh/targets.tcl CHECK_BLOCK_AREA=$(LANE_VIEWS)/edh_lane.area.tcl \
	    CHECK_SPARES=$(TOP_BUILD)/spares.txt CHECK_SPARES_HELD=1 CHECK_FINAL=1 $(CHECK_OPENROAD)
