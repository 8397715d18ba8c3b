# ============================================================================
# mask_top.mk : grapnel_edh of the ink-mask revision, on the mask lane
# ============================================================================

# The top's decode is edited on the ECO revision's routed top, whose
# database is the base's. Its lanes' views and GDS are the mask lane's.
TOP_MASK_BUILD  ?= build/grapnel_edh_mask
LANE_MASK_VIEWS ?= build/lane_views_mask
TOP_MASK_RTL    := $(patsubst rtl/%,$(MASK_SRC)/rtl/%,$(TOP_RTL))
TOP_MASK_RUN    := env BUILD_DIR=$(TOP_MASK_BUILD) LANE_VIEWS=$(LANE_MASK_VIEWS) QT_QPA_PLATFORM=offscreen \
                   openroad -no_init -exit -threads 4
TOP_MASK_LIB    := $(LANE_MASK_VIEWS)/edh_lane_ss.lib $(LANE_MASK_VIEWS)/edh_lane_ff.lib

.PHONY: lane-mask-views top-mask top-mask-synth top-mask-route top-mask-final floorplan-check-top-mask

top-mask: top-mask-synth top-mask-final

# ----------------------------------------------------------------------------
# Mask lane views, one openroad session for each corner
# ----------------------------------------------------------------------------
lane-mask-views: lane-mask
	$(TOP_STAGE) lane_view_ss $(LANE_MASK_VIEWS) \
	    --in $(LANE_MASK_BUILD)/6_final.odb $(LANE_MASK_BUILD)/6_final.spef $(LANE_VIEW_SCRIPTS) \
	    --out $(LANE_MASK_VIEWS)/edh_lane_ss.lib $(LANE_MASK_VIEWS)/edh_lane.lef $(LANE_MASK_VIEWS)/edh_lane.area.tcl \
	    -- env LANE_ODB=$(LANE_MASK_BUILD)/6_final.odb LANE_SPEF=$(LANE_MASK_BUILD)/6_final.spef \
	       VIEW_DIR=$(LANE_MASK_VIEWS) VIEW_CORNER=ss $(LANE_VIEW_RUN)
	$(TOP_STAGE) lane_view_ff $(LANE_MASK_VIEWS) \
	    --in $(LANE_MASK_BUILD)/6_final.odb $(LANE_MASK_BUILD)/6_final.spef $(LANE_VIEW_SCRIPTS) \
	    --out $(LANE_MASK_VIEWS)/edh_lane_ff.lib \
	    -- env LANE_ODB=$(LANE_MASK_BUILD)/6_final.odb LANE_SPEF=$(LANE_MASK_BUILD)/6_final.spef \
	       VIEW_DIR=$(LANE_MASK_VIEWS) VIEW_CORNER=ff $(LANE_VIEW_RUN)
	$(TOP_STAGE) lane_view_tt $(LANE_MASK_VIEWS) \
	    --in $(LANE_MASK_BUILD)/6_final.odb $(LANE_MASK_BUILD)/6_final.spef $(LANE_VIEW_SCRIPTS) \
	    --out $(LANE_MASK_VIEWS)/edh_lane_tt.lib \
	    -- env LANE_ODB=$(LANE_MASK_BUILD)/6_final.odb LANE_SPEF=$(LANE_MASK_BUILD)/6_final.spef \
	       VIEW_DIR=$(LANE_MASK_VIEWS) VIEW_CORNER=tt $(LANE_VIEW_RUN)

# ----------------------------------------------------------------------------
# Patched RTL, synthesized
# ----------------------------------------------------------------------------
# For the sign-off check equiv only, as for the lane
top-mask-synth: $(MASK_STAMP) lane-mask-views
	$(TOP_STAGE) synth $(TOP_MASK_BUILD) \
	    --in $(TOP_MASK_RTL) $(TOP_SDC) flow/grapnel_edh/config.mk flow/grapnel_edh/synth.sh \
	         $(LANE_MASK_VIEWS)/edh_lane_ss.lib $(LANE_MASK_VIEWS)/edh_lane.lef \
	    --out $(TOP_MASK_BUILD)/1_synth.v \
	    -- env BUILD_DIR=$(TOP_MASK_BUILD) LANE_VIEWS=$(LANE_MASK_VIEWS) TOP_RTL="$(TOP_MASK_RTL)" \
	       flow/grapnel_edh/synth.sh

# ----------------------------------------------------------------------------
# Decode edit and routing on the ECO revision's top
# ----------------------------------------------------------------------------
# The lane's abstract must be the ECO lane's to the byte, since the top's
# routing was made against it.
top-mask-route: lane-mask-views top-eco
	cmp $(LANE_ECO_VIEWS)/edh_lane.lef $(LANE_MASK_VIEWS)/edh_lane.lef
	$(TOP_STAGE) mask $(TOP_MASK_BUILD) \
	    --in $(TOP_ECO_BUILD)/6_final.odb flow/eco/ink_mask_top.tcl \
	         flow/eco/late_change.tcl flow/eco/eco_place.tcl $(TOP_COMMON) $(TOP_SDC) $(TOP_MASK_LIB) \
	    --out $(TOP_MASK_BUILD)/5_2_route.odb $(TOP_MASK_BUILD)/spares_taken.txt \
	          $(TOP_MASK_BUILD)/reports/mask_count.rpt \
	    -- env BASE_DIR=$(TOP_ECO_BUILD) $(TOP_MASK_RUN) flow/eco/ink_mask_top.tcl

# ----------------------------------------------------------------------------
# Final database, parasitics, clock slew and GDS, as for the base
# ----------------------------------------------------------------------------
top-mask-final: top-mask-route
	$(TOP_STAGE) final $(TOP_MASK_BUILD) \
	    --in $(TOP_MASK_BUILD)/5_2_route.odb flow/grapnel_edh/final.tcl flow/common/names.tcl $(TOP_COMMON) \
	         $(TOP_REPORT) $(TOP_SDC) $(TOP_MASK_LIB) \
	    --out $(TOP_MASK_BUILD)/6_final.odb $(TOP_MASK_BUILD)/6_final.def $(TOP_MASK_BUILD)/6_final.v \
	          $(TOP_MASK_BUILD)/6_final.spef \
	    -- $(TOP_MASK_RUN) flow/grapnel_edh/final.tcl
	$(TOP_STAGE) clock_slew $(TOP_MASK_BUILD) \
	    --in $(TOP_MASK_BUILD)/6_final.odb $(TOP_MASK_BUILD)/6_final.spef flow/common/clock_slew.tcl \
	         flow/common/views.tcl $(TOP_SDC) $(LANE_MASK_VIEWS)/edh_lane_tt.lib \
	    --out $(TOP_MASK_BUILD)/reports/6_final_clock_slew.rpt \
	    -- env SLEW_ODB=$(TOP_MASK_BUILD)/6_final.odb SLEW_SPEF=$(TOP_MASK_BUILD)/6_final.spef \
	       SLEW_SDC=$(TOP_SDC) SLEW_FLAVOURS="L R" SLEW_CORNER=tt SLEW_LIMIT_PS=60 \
	       SLEW_LIBS=$(LANE_MASK_VIEWS)/edh_lane_tt.lib \
	       SLEW_REPORT=$(TOP_MASK_BUILD)/reports/6_final_clock_slew.rpt \
	       openroad -no_init -exit -threads 4 flow/common/clock_slew.tcl
	$(TOP_STAGE) gds $(TOP_MASK_BUILD) \
	    --in $(TOP_MASK_BUILD)/6_final.def $(LANE_MASK_BUILD)/6_final.gds $(LANE_MASK_VIEWS)/edh_lane.lef \
	         flow/common/stream_gds.sh \
	    --out $(TOP_MASK_BUILD)/6_final.gds \
	    -- flow/common/stream_gds.sh grapnel_edh $(TOP_MASK_BUILD)/6_final.def $(TOP_MASK_BUILD)/6_final.gds \
	       --lef $(filter-out %_SL_1x_220121a.lef,$(LANE_KIT_LEFS)) $(LANE_MASK_VIEWS)/edh_lane.lef \
	       --gds $(filter-out %_SL_220121a.gds,$(LANE_KIT_GDS)) $(LANE_MASK_BUILD)/6_final.gds

# ----------------------------------------------------------------------------
# Floorplan check
# ----------------------------------------------------------------------------
floorplan-check-top-mask: top-mask-final
	env CHECK_ODB=$(TOP_MASK_BUILD)/6_final.odb CHECK_LEVEL=grapnel_edh \
	    CHECK_TARGETS=flow/grapnel_edh/targets.tcl CHECK_BLOCK_AREA=$(LANE_MASK_VIEWS)/edh_lane.area.tcl \
	    CHECK_SPARES=$(TOP_BUILD)/spares.txt CHECK_SPARES_HELD=1 CHECK_FINAL=1 \
	    CHECK_SPARES_TAKEN=$(TOP_MASK_BUILD)/spares_taken.txt $(CHECK_OPENROAD)

# ----------------------------------------------------------------------------
# Sign-off of the ink-mask revision
# ----------------------------------------------------------------------------
# As for the ECO revision: the top's configuration reads the lane's report,
# and the own scripts read the parasitics that both sign-off runs write.
MASK_SCAN    = $(call revision_scan,$(LANE_MASK_BUILD),$(TOP_MASK_BUILD),mask,$(1))
MASK_FLAT    = $(call revision_flat,$(LANE_MASK_BUILD),$(TOP_MASK_BUILD),mask,$(1))
MASK_LOOPS   = $(call revision_loops,$(LANE_MASK_BUILD),$(TOP_MASK_BUILD),mask,$(1))
MASK_XPROP   = $(call revision_xprop,$(LANE_MASK_BUILD),$(TOP_MASK_BUILD),mask,$(1))
MASK_TARGETS = $(call revision_targets,$(LANE_MASK_BUILD),$(TOP_MASK_BUILD),mask,$(1))
MASK_REACH   = $(call revision_reach,$(LANE_MASK_BUILD),$(TOP_MASK_BUILD),mask,$(1),$(LANE_MASK_VIEWS)) \
               REACH_LANE_TAKEN=$(LANE_MASK_BUILD)/spares_taken.txt \
               REACH_TOP_TAKEN=$(TOP_MASK_BUILD)/spares_taken.txt

# $(call mask_own_steps,PERIOD,STEP SUFFIX): the own scripts at one grade
define mask_own_steps
floorplan-check-masks$(2)   lane-mask,top-mask    -                                         $(MAKE) floorplan-check-lane-mask floorplan-check-top-mask EDH_PERIOD_PS=$(1)
scan-shift-mask$(2)         lane-mask,top-mask    -                                         $(MAKE) scan-shift $(call MASK_SCAN,$(1))
flat-timing-mask$(2)        -                     signoff-lane-mask$(2),signoff-top-mask$(2)  $(MAKE) flat-timing $(call MASK_FLAT,$(1))
targets-check-mask$(2)      -                     flat-timing-mask$(2)                      $(MAKE) targets-check $(call MASK_TARGETS,$(1))
lane-loops-mask$(2)         -                     signoff-lane-mask$(2)                     $(MAKE) lane-loops $(call MASK_LOOPS,$(1))
xprop-mask$(2)              lane-mask,top-mask    -                                         $(MAKE) xprop $(call MASK_XPROP,$(1))
spare-reach-lane-mask$(2)   lane-mask             -                                         $(MAKE) spare-reach-lane $(call MASK_REACH,$(1))
spare-reach-top-mask$(2)    top-mask              -                                         $(MAKE) spare-reach-top $(call MASK_REACH,$(1))
endef

define SIGNOFF_MASK_STEPS
lane-mask                   lane-eco              -                                         $(MAKE) lane-mask
signoff-lane-mask           lane-mask             -                                         $(call signoff_config,edh_lane_mask)
signoff-lane-mask-g1000     lane-mask             -                                         $(call signoff_config,edh_lane_mask_g1000)
top-mask                    lane-mask,top-eco     -                                         $(MAKE) top-mask
signoff-top-mask            top-mask              signoff-lane-mask                         $(call signoff_config,grapnel_edh_mask)
signoff-top-mask-g1000      top-mask              signoff-lane-mask-g1000                   $(call signoff_config,grapnel_edh_mask_g1000)
$(call mask_own_steps,1176,)
$(call mask_own_steps,1000,-g1000)
reset-reach-mask            top-mask              -                                         $(MAKE) reset-reach-netlist RESET_REACH_NAME=mask RESET_REACH_NETLIST=$(TOP_MASK_BUILD)/6_final.v RESET_REACH_LIB=$(LANE_MASK_VIEWS)/edh_lane_tt.lib
endef

.PHONY: signoff-mask

signoff-mask:
	$(SIGNOFF_DRIVER) build/signoff_mask_summary.txt SIGNOFF_BUILD_STEPS SIGNOFF_ECO_STEPS SIGNOFF_MASK_STEPS
