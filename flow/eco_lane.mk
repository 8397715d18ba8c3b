# ============================================================================
# eco_lane.mk : late-change ECO of the routed lane, to GDS
# ============================================================================

LANE_ECO_BUILD ?= build/edh_lane_eco
LANE_ECO_RTL   := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(LANE_RTL))
LANE_ECO_TCL   := flow/eco/lane_eco.tcl flow/eco/late_change.tcl flow/eco/eco_place.tcl

.PHONY: lane-eco lane-eco-synth lane-eco-route lane-eco-final floorplan-check-lane-eco

lane-eco: lane-eco-synth lane-eco-final

# ----------------------------------------------------------------------------
# Patched RTL, synthesized
# ----------------------------------------------------------------------------
# Not a start for the layout: the sign-off check equiv proves the routed
# ECO netlist against this netlist of the patched RTL.
lane-eco-synth: $(ECO_STAMP)
	$(LANE_STAGE) synth $(LANE_ECO_BUILD) \
	    --in $(LANE_ECO_RTL) $(LANE_SDC) flow/edh_lane/config.mk flow/edh_lane/synth.sh \
	    --out $(LANE_ECO_BUILD)/1_synth.v \
	    -- env BUILD_DIR=$(LANE_ECO_BUILD) LANE_RTL="$(LANE_ECO_RTL)" flow/edh_lane/synth.sh

# ----------------------------------------------------------------------------
# Netlist edit, placement and routing on the base database
# ----------------------------------------------------------------------------
lane-eco-route: lane-final
	$(LANE_STAGE) eco $(LANE_ECO_BUILD) \
	    --in $(LANE_BUILD)/6_final.odb $(LANE_BUILD)/scan_chains.txt $(LANE_ECO_TCL) \
	         $(LANE_TARGETS) $(LANE_COMMON) $(LANE_REPORT) $(LANE_SDC) \
	    --out $(LANE_ECO_BUILD)/5_2_route.odb $(LANE_ECO_BUILD)/scan_chains.txt \
	          $(LANE_ECO_BUILD)/reports/eco_count.rpt \
	    -- env BASE_DIR=$(LANE_BUILD) BUILD_DIR=$(LANE_ECO_BUILD) TARGETS=$(LANE_TARGETS) \
	       QT_QPA_PLATFORM=offscreen openroad -no_init -exit -threads 4 flow/eco/lane_eco.tcl

# ----------------------------------------------------------------------------
# Final database, parasitics, clock slew and GDS, as for the base
# ----------------------------------------------------------------------------
lane-eco-final: lane-eco-route
	$(call lane_final_steps,$(LANE_ECO_BUILD),5_2_route.odb)

# ----------------------------------------------------------------------------
# Floorplan check
# ----------------------------------------------------------------------------
# The late change takes no spare, so every spare is held in full
floorplan-check-lane-eco: lane-eco-final
	env CHECK_ODB=$(LANE_ECO_BUILD)/6_final.odb CHECK_LEVEL=edh_lane \
	    CHECK_TARGETS=$(LANE_TARGETS) CHECK_SPARES=$(LANE_BUILD)/spares.txt CHECK_SPARES_HELD=1 CHECK_FINAL=1 \
	    $(CHECK_OPENROAD)
