# ============================================================================
# top.mk : lane views and grapnel_edh synthesis to placement
# ============================================================================

TOP_BUILD    ?= build/grapnel_edh
LANE_VIEWS   ?= build/lane_views
LANE_PLACED  ?= build/edh_lane/3_place.odb
LANE_SPEF    ?=
TOP_STAGE    := flow/common/run_stage.sh
TOP_OPENROAD := env BUILD_DIR=$(TOP_BUILD) LANE_VIEWS=$(LANE_VIEWS) openroad -no_init -exit -threads 4
TOP_COMMON   := flow/common/views.tcl flow/grapnel_edh/setup.tcl flow/grapnel_edh/targets.tcl
TOP_SDC      := constraints/grapnel_edh.func.sdc

# The lane's sources stay out of the top's synthesis. yosys-slang gives a
# black-boxed module's cells the parameters of generate blocks inside it,
# which the lane's Liberty view does not have.
TOP_RTL      ?= rtl/grapnel_edh.sv rtl/edh_reg_port.sv rtl/edh_cfg_engine.sv \
                rtl/edh_reset_sync.sv rtl/edh_sync2.sv

LANE_VIEW_SCRIPTS := flow/abstract/lane_views.tcl flow/abstract/edh_lane.view.sdc
LANE_VIEW_RUN     := openroad -no_init -exit -threads 4 flow/abstract/lane_views.tcl

.PHONY: lane-views top-synth top-floorplan top-pdn top-place

# ----------------------------------------------------------------------------
# Lane views
# ----------------------------------------------------------------------------
# One openroad session for each corner, so that no view takes another
# corner's clock-to-output. A routed lane is named by LANE_PLACED and
# LANE_SPEF together.
lane-views: lane-place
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
	    --in $(TOP_BUILD)/2_2_pdn.odb flow/grapnel_edh/scan.tcl flow/common/scan.tcl $(TOP_COMMON) \
	    --out $(TOP_BUILD)/2_3_scan.odb $(TOP_BUILD)/scan_chains.txt \
	    -- $(TOP_OPENROAD) flow/grapnel_edh/scan.tcl
	$(TOP_STAGE) place $(TOP_BUILD) \
	    --in $(TOP_BUILD)/2_3_scan.odb flow/grapnel_edh/place.tcl $(TOP_COMMON) $(TOP_SDC) \
	         $(LANE_VIEWS)/edh_lane.area.tcl \
	    --out $(TOP_BUILD)/3_place.odb \
	    -- $(TOP_OPENROAD) flow/grapnel_edh/place.tcl
