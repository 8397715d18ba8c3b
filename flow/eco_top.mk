# ============================================================================
# eco_top.mk : grapnel_edh of the ECO revision, on the ECO lane
# ============================================================================

# The late change lies inside the lane, whose pins and outline stay as they
# are. The top's database, netlist and parasitics are the base revision's;
# its lanes' views and GDS are the ECO lane's.
TOP_ECO_BUILD  ?= build/grapnel_edh_eco
LANE_ECO_VIEWS ?= build/lane_views_eco
TOP_ECO_FILES  := 1_synth.v 6_final.odb 6_final.def 6_final.v 6_final.spef

.PHONY: lane-eco-views top-eco floorplan-check-top-eco

# ----------------------------------------------------------------------------
# ECO lane views, one openroad session for each corner
# ----------------------------------------------------------------------------
lane-eco-views: lane-eco
	$(TOP_STAGE) lane_view_ss $(LANE_ECO_VIEWS) \
	    --in $(LANE_ECO_BUILD)/6_final.odb $(LANE_ECO_BUILD)/6_final.spef $(LANE_VIEW_SCRIPTS) \
	    --out $(LANE_ECO_VIEWS)/edh_lane_ss.lib $(LANE_ECO_VIEWS)/edh_lane.lef $(LANE_ECO_VIEWS)/edh_lane.area.tcl \
	    -- env LANE_ODB=$(LANE_ECO_BUILD)/6_final.odb LANE_SPEF=$(LANE_ECO_BUILD)/6_final.spef \
	       VIEW_DIR=$(LANE_ECO_VIEWS) VIEW_CORNER=ss $(LANE_VIEW_RUN)
	$(TOP_STAGE) lane_view_ff $(LANE_ECO_VIEWS) \
	    --in $(LANE_ECO_BUILD)/6_final.odb $(LANE_ECO_BUILD)/6_final.spef $(LANE_VIEW_SCRIPTS) \
	    --out $(LANE_ECO_VIEWS)/edh_lane_ff.lib \
	    -- env LANE_ODB=$(LANE_ECO_BUILD)/6_final.odb LANE_SPEF=$(LANE_ECO_BUILD)/6_final.spef \
	       VIEW_DIR=$(LANE_ECO_VIEWS) VIEW_CORNER=ff $(LANE_VIEW_RUN)
	$(TOP_STAGE) lane_view_tt $(LANE_ECO_VIEWS) \
	    --in $(LANE_ECO_BUILD)/6_final.odb $(LANE_ECO_BUILD)/6_final.spef $(LANE_VIEW_SCRIPTS) \
	    --out $(LANE_ECO_VIEWS)/edh_lane_tt.lib \
	    -- env LANE_ODB=$(LANE_ECO_BUILD)/6_final.odb LANE_SPEF=$(LANE_ECO_BUILD)/6_final.spef \
	       VIEW_DIR=$(LANE_ECO_VIEWS) VIEW_CORNER=tt $(LANE_VIEW_RUN)

# ----------------------------------------------------------------------------
# Top of the ECO revision
# ----------------------------------------------------------------------------
# The lane's abstract must be the base's to the byte, since the top's
# routing was made against it.
top-eco: lane-eco-views top-final
	cmp $(LANE_VIEWS)/edh_lane.lef $(LANE_ECO_VIEWS)/edh_lane.lef
	$(TOP_STAGE) copy $(TOP_ECO_BUILD) \
	    --in $(addprefix $(TOP_BUILD)/,$(TOP_ECO_FILES)) \
	    --out $(addprefix $(TOP_ECO_BUILD)/,$(TOP_ECO_FILES)) \
	    -- cp $(addprefix $(TOP_BUILD)/,$(TOP_ECO_FILES)) $(TOP_ECO_BUILD)/
	$(TOP_STAGE) gds $(TOP_ECO_BUILD) \
	    --in $(TOP_ECO_BUILD)/6_final.def $(LANE_ECO_BUILD)/6_final.gds $(LANE_ECO_VIEWS)/edh_lane.lef \
	         flow/common/stream_gds.sh \
	    --out $(TOP_ECO_BUILD)/6_final.gds \
	    -- flow/common/stream_gds.sh grapnel_edh $(TOP_ECO_BUILD)/6_final.def $(TOP_ECO_BUILD)/6_final.gds \
	       --lef $(filter-out %_SL_1x_220121a.lef,$(LANE_KIT_LEFS)) $(LANE_ECO_VIEWS)/edh_lane.lef \
	       --gds $(filter-out %_SL_220121a.gds,$(LANE_KIT_GDS)) $(LANE_ECO_BUILD)/6_final.gds

# ----------------------------------------------------------------------------
# Floorplan check
# ----------------------------------------------------------------------------
# The base's database, with the lanes counted by the ECO lane's cells
floorplan-check-top-eco: top-eco
	env CHECK_ODB=$(TOP_ECO_BUILD)/6_final.odb CHECK_LEVEL=grapnel_edh \
	    CHECK_TARGETS=flow/grapnel_edh/targets.tcl CHECK_BLOCK_AREA=$(LANE_ECO_VIEWS)/edh_lane.area.tcl \
	    CHECK_SPARES=$(TOP_BUILD)/spares.txt CHECK_SPARES_HELD=1 CHECK_FINAL=1 $(CHECK_OPENROAD)

# ----------------------------------------------------------------------------
# Sign-off of the ECO revision
# ----------------------------------------------------------------------------
# The top's configuration reads the lane's sign-off report, and the project's
# own scripts read the parasitics and reports that both sign-off runs write.
# make signoff runs these steps after the base's, and make signoff-eco runs
# them after the base's lane and top builds alone.
ECO_SIGNOFF_DIR := build/signoff

# Settings of the own scripts for a revision at one grade: its lane and top
# build folders, the suffix of its sign-off names and own folders, and the
# core_clk period. Each grade reads its own sign-off runs and writes its
# own folders.
revision_own     = build/own$(call grade_suffix,$(1))
revision_signoff = $(ECO_SIGNOFF_DIR)/$(1)_$(2)$(call grade_suffix,$(3))
revision_scan    = EDH_PERIOD_PS=$(4) \
                   SCAN_DIR=build/scan_shift_$(3)$(call grade_suffix,$(4)) \
                   SCAN_LANE_NETLIST=$(1)/6_final.v \
                   SCAN_LANE_CHAINS=$(1)/scan_chains.txt \
                   SCAN_TOP_NETLIST=$(2)/6_final.v
revision_flat    = EDH_PERIOD_PS=$(4) \
                   FLAT_DIR=$(call revision_own,$(4))/flat_timing_$(3) \
                   LANE_NETLIST=$(1)/6_final.v \
                   LANE_SPEF_SS=$(call revision_signoff,edh_lane,$(3),$(4))/parasitics/SS.spef \
                   LANE_SPEF_FF=$(call revision_signoff,edh_lane,$(3),$(4))/parasitics/FF.spef \
                   TOP_NETLIST=$(2)/6_final.v \
                   TOP_SPEF_SS=$(call revision_signoff,grapnel_edh,$(3),$(4))/parasitics/SS.spef \
                   TOP_SPEF_FF=$(call revision_signoff,grapnel_edh,$(3),$(4))/parasitics/FF.spef
revision_loops   = EDH_PERIOD_PS=$(4) \
                   LOOPS_DIR=$(call revision_own,$(4))/loops_$(3) \
                   LANE_NETLIST=$(1)/6_final.v \
                   LANE_SPEF_SS=$(call revision_signoff,edh_lane,$(3),$(4))/parasitics/SS.spef
revision_xprop   = EDH_PERIOD_PS=$(4) \
                   XPROP_DIR=build/xprop_$(3)$(call grade_suffix,$(4)) \
                   XPROP_NETLIST="$(2)/6_final.v $(1)/6_final.v" XPROP_RTL=

# A revision made on routed databases has no floorplan or placed lane of
# its own, so utilization is measured on the base's, with each lane's logic
# area changed by what the revision's final database adds over the base's.
revision_targets = EDH_PERIOD_PS=$(4) \
                   TARGETS_DIR=$(call revision_own,$(4))/targets_$(3) \
                   FLAT_DIR=$(call revision_own,$(4))/flat_timing_$(3) \
                   TOP_FLOORPLAN_ODB=$(TOP_BUILD)/2_1_floorplan.odb \
                   LANE_PLACED_ODB=$(LANE_BUILD)/3_place.odb \
                   LANE_BASE_FINAL_ODB=$(LANE_BUILD)/6_final.odb \
                   LANE_REVISION_ODB=$(1)/6_final.odb \
                   TOP_FINAL_ODB=$(2)/6_final.odb \
                   LANE_FINAL_ODB=$(1)/6_final.odb \
                   TOP_SIGNOFF_REPORT=$(call revision_signoff,grapnel_edh,$(3),$(4))/report.json \
                   LANE_SIGNOFF_REPORT=$(call revision_signoff,edh_lane,$(3),$(4))/report.json

# The reach check keeps the base's spare lists, and times the top on this
# revision's lane views ($(5))
revision_reach   = EDH_PERIOD_PS=$(4) \
                   REACH_DIR=$(call revision_own,$(4))/spare_reach_$(3) \
                   REACH_LANE_BUILD=$(1) \
                   REACH_TOP_BUILD=$(2) \
                   REACH_LANE_SPARES=$(LANE_BUILD)/spares.txt \
                   REACH_TOP_SPARES=$(TOP_BUILD)/spares.txt \
                   REACH_LANE_LIB=$(5)/edh_lane_ss.lib

# $(call ECO_FLAT,PERIOD) and the like give one grade's settings
ECO_SCAN    = $(call revision_scan,$(LANE_ECO_BUILD),$(TOP_ECO_BUILD),eco,$(1))
ECO_FLAT    = $(call revision_flat,$(LANE_ECO_BUILD),$(TOP_ECO_BUILD),eco,$(1))
ECO_LOOPS   = $(call revision_loops,$(LANE_ECO_BUILD),$(TOP_ECO_BUILD),eco,$(1))
ECO_XPROP   = $(call revision_xprop,$(LANE_ECO_BUILD),$(TOP_ECO_BUILD),eco,$(1))
ECO_TARGETS = $(call revision_targets,$(LANE_ECO_BUILD),$(TOP_ECO_BUILD),eco,$(1))
ECO_REACH   = $(call revision_reach,$(LANE_ECO_BUILD),$(TOP_ECO_BUILD),eco,$(1),$(LANE_ECO_VIEWS))

# $(call eco_own_steps,PERIOD,STEP SUFFIX): the own scripts at one grade
define eco_own_steps
scan-shift-eco$(2)         lane-eco,top-eco      -                                       $(MAKE) scan-shift $(call ECO_SCAN,$(1))
flat-timing-eco$(2)        -                     signoff-lane-eco$(2),signoff-top-eco$(2)  $(MAKE) flat-timing $(call ECO_FLAT,$(1))
targets-check-eco$(2)      -                     flat-timing-eco$(2)                     $(MAKE) targets-check $(call ECO_TARGETS,$(1))
lane-loops-eco$(2)         -                     signoff-lane-eco$(2)                    $(MAKE) lane-loops $(call ECO_LOOPS,$(1))
xprop-eco$(2)              lane-eco,top-eco      -                                       $(MAKE) xprop $(call ECO_XPROP,$(1))
floorplan-check-ecos$(2)   lane-eco,top-eco      -                                       $(MAKE) floorplan-check-lane-eco floorplan-check-top-eco EDH_PERIOD_PS=$(1)
spare-reach-lane-eco$(2)   lane-eco              -                                       $(MAKE) spare-reach-lane $(call ECO_REACH,$(1))
spare-reach-top-eco$(2)    top-eco               -                                       $(MAKE) spare-reach-top $(call ECO_REACH,$(1))
endef

define SIGNOFF_ECO_STEPS
lane-eco                   lane-final            -                                       $(MAKE) lane-eco
signoff-lane-eco           lane-eco              -                                       $(call signoff_config,edh_lane_eco)
signoff-lane-eco-g1000     lane-eco              -                                       $(call signoff_config,edh_lane_eco_g1000)
top-eco                    lane-eco,top-final    -                                       $(MAKE) top-eco
signoff-top-eco            top-eco               signoff-lane-eco                        $(call signoff_config,grapnel_edh_eco)
signoff-top-eco-g1000      top-eco               signoff-lane-eco-g1000                  $(call signoff_config,grapnel_edh_eco_g1000)
$(call eco_own_steps,1176,)
$(call eco_own_steps,1000,-g1000)
reset-reach-eco            top-eco               -                                       $(MAKE) reset-reach-netlist RESET_REACH_NAME=eco RESET_REACH_NETLIST=$(TOP_ECO_BUILD)/6_final.v RESET_REACH_LIB=$(LANE_ECO_VIEWS)/edh_lane_tt.lib
endef

.PHONY: signoff-eco

signoff-eco:
	$(SIGNOFF_DRIVER) build/signoff_eco_summary.txt SIGNOFF_BUILD_STEPS SIGNOFF_ECO_STEPS
