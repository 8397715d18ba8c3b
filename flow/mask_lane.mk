# ============================================================================
# mask_lane.mk : ink-mask revision of the routed ECO lane, to GDS
# ============================================================================

LANE_MASK_BUILD ?= build/edh_lane_mask
LANE_MASK_RTL   := $(patsubst rtl/%,$(MASK_SRC)/rtl/%,$(LANE_RTL))
LANE_MASK_TCL   := flow/eco/ink_mask.tcl flow/eco/mask_timing.tcl flow/eco/late_change.tcl flow/eco/eco_place.tcl

.PHONY: lane-mask lane-mask-synth lane-mask-route lane-mask-final floorplan-check-lane-mask

lane-mask: lane-mask-synth lane-mask-final

# ----------------------------------------------------------------------------
# Patched RTL, synthesized
# ----------------------------------------------------------------------------
# Not a start for the layout: the sign-off check equiv proves the routed
# ink-mask netlist against this netlist of the twice-patched RTL.
lane-mask-synth: $(MASK_STAMP)
	$(LANE_STAGE) synth $(LANE_MASK_BUILD) \
	    --in $(LANE_MASK_RTL) $(LANE_SDC) flow/edh_lane/config.mk flow/edh_lane/synth.sh \
	    --out $(LANE_MASK_BUILD)/1_synth.v \
	    -- env BUILD_DIR=$(LANE_MASK_BUILD) LANE_RTL="$(LANE_MASK_RTL)" flow/edh_lane/synth.sh

# ----------------------------------------------------------------------------
# Spare-cell edit and routing on the ECO revision's database
# ----------------------------------------------------------------------------
lane-mask-route: lane-eco-final
	$(LANE_STAGE) mask $(LANE_MASK_BUILD) \
	    --in $(LANE_ECO_BUILD)/6_final.odb $(LANE_ECO_BUILD)/6_final.spef $(LANE_ECO_BUILD)/scan_chains.txt \
	         $(LANE_MASK_TCL) $(LANE_TARGETS) $(LANE_COMMON) $(LANE_REPORT) $(LANE_SDC) \
	    --out $(LANE_MASK_BUILD)/5_2_route.odb $(LANE_MASK_BUILD)/scan_chains.txt \
	          $(LANE_MASK_BUILD)/spares_taken.txt $(LANE_MASK_BUILD)/reports/mask_count.rpt \
	    -- env BASE_DIR=$(LANE_ECO_BUILD) BUILD_DIR=$(LANE_MASK_BUILD) TARGETS=$(LANE_TARGETS) \
	       QT_QPA_PLATFORM=offscreen openroad -no_init -exit -threads 4 flow/eco/ink_mask.tcl

# ----------------------------------------------------------------------------
# Final database, parasitics, clock slew and GDS, as for the base
# ----------------------------------------------------------------------------
lane-mask-final: lane-mask-route
	$(call lane_final_steps,$(LANE_MASK_BUILD),5_2_route.odb)

# ----------------------------------------------------------------------------
# Floorplan check
# ----------------------------------------------------------------------------
# Spares that the change took are held to place and size, the rest in full
floorplan-check-lane-mask: lane-mask-final
	env CHECK_ODB=$(LANE_MASK_BUILD)/6_final.odb CHECK_LEVEL=edh_lane \
	    CHECK_TARGETS=$(LANE_TARGETS) CHECK_SPARES=$(LANE_BUILD)/spares.txt CHECK_SPARES_HELD=1 CHECK_FINAL=1 \
	    CHECK_SPARES_TAKEN=$(LANE_MASK_BUILD)/spares_taken.txt $(CHECK_OPENROAD)
