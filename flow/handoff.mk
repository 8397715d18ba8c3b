# ============================================================================
# handoff.mk : hand-off views of the base, ECO and ink-mask revisions
# ============================================================================

REVISIONS ?= base eco mask
REVISION  ?= base

# The base revision is the flow's own build folders. Any other revision has
# folders of its own beside them (build/edh_lane_eco, build/grapnel_edh_eco,
# build/edh_lane_mask, build/grapnel_edh_mask),
# each holding 6_final.odb, .v, .gds and .spef as the flow leaves them.
HANDOFF_SUFFIX := $(if $(filter base,$(REVISION)),,_$(REVISION))
HANDOFF_LANE   := build/edh_lane$(HANDOFF_SUFFIX)
HANDOFF_TOP    := build/grapnel_edh$(HANDOFF_SUFFIX)
HANDOFF_DIR    := build/handoff/$(REVISION)
HANDOFF_WORK   := $(HANDOFF_DIR)/work
HANDOFF_STAGE  := env EDH_PERIOD_PS=$(FLOW_PERIOD_PS) flow/common/run_stage.sh
HANDOFF_FINAL  := $(foreach dir,$(HANDOFF_LANE) $(HANDOFF_TOP),$(addprefix $(dir)/6_final.,odb v gds spef))

HANDOFF_OPENROAD := openroad -no_init -exit -threads 4
HANDOFF_TOP_VIEW := flow/abstract/top_views.tcl flow/abstract/grapnel_edh.view.sdc

.PHONY: handoff handoff-inputs pin-tables views-selftest $(addprefix views-,$(REVISIONS))

# ----------------------------------------------------------------------------
# Revisions
# ----------------------------------------------------------------------------
# Each revision is handed off by a make of its own, so that its folders are
# fixed when the file is read.
$(addprefix views-,$(REVISIONS)): views-%:
	$(MAKE) --no-print-directory handoff REVISION=$*

# A revision whose databases are missing fails here, so that make views never
# hands off one revision alone without being told to.
handoff-inputs:
	@for file in $(HANDOFF_FINAL); do \
	    if [[ ! -f $$file ]]; then \
	        echo "views: revision $(REVISION) needs $$file, which does not exist" >&2; \
	        echo "views: build that revision first, or hand off the base alone with REVISIONS=base" >&2; \
	        exit 1; \
	    fi; \
	done

# ----------------------------------------------------------------------------
# Canned stages
# ----------------------------------------------------------------------------
# Lane and top views, one openroad session for each corner
define handoff_lane_view
	$(HANDOFF_STAGE) lane_view_$(1) $(HANDOFF_WORK) \
	    --in $(HANDOFF_LANE)/6_final.odb $(HANDOFF_LANE)/6_final.spef $(LANE_VIEW_SCRIPTS) \
	    --out $(HANDOFF_WORK)/edh_lane/edh_lane_$(1).lib \
	    -- env LANE_ODB=$(HANDOFF_LANE)/6_final.odb LANE_SPEF=$(HANDOFF_LANE)/6_final.spef \
	       VIEW_DIR=$(HANDOFF_WORK)/edh_lane VIEW_CORNER=$(1) \
	       $(HANDOFF_OPENROAD) flow/abstract/lane_views.tcl
endef

define handoff_top_view
	$(HANDOFF_STAGE) top_view_$(1) $(HANDOFF_WORK) \
	    --in $(HANDOFF_TOP)/6_final.odb $(HANDOFF_TOP)/6_final.spef $(HANDOFF_TOP_VIEW) \
	         $(HANDOFF_WORK)/edh_lane/edh_lane_$(1).lib \
	    --out $(HANDOFF_WORK)/grapnel_edh/grapnel_edh_$(1).lib \
	    -- env BUILD_DIR=$(HANDOFF_TOP) LANE_VIEWS=$(HANDOFF_WORK)/edh_lane \
	       VIEW_DIR=$(HANDOFF_WORK)/grapnel_edh VIEW_CORNER=$(1) \
	       $(HANDOFF_OPENROAD) flow/abstract/top_views.tcl
endef

# One layout serves both grades, so every view but the SDC is written once,
# at the flow's period. The SDC of each mode is written at each grade and
# named by it (LEVEL_850.MODE.sdc, LEVEL_1000.MODE.sdc).
grade_mhz       = $(if $(filter 1000,$(1)),1000,850)

# SDC of one level, mode and grade, written from the committed SDC and then
# read back alone, which must give the same slack at every corner and port
# $(call handoff_sdc,LEVEL,DATABASE_DIR,MODE,PERIOD)
define handoff_sdc
	env EDH_PERIOD_PS=$(4) flow/common/run_stage.sh sdc_$(1)_$(3)_$(4) $(HANDOFF_WORK) \
	    --in $(2)/6_final.odb $(2)/6_final.spef constraints/$(1).$(3).sdc flow/handoff/mode_sdc.tcl \
	         $(if $(filter grapnel_edh,$(1)),$(foreach corner,ss ff tt,$(HANDOFF_WORK)/edh_lane/edh_lane_$(corner).lib)) \
	    --out $(HANDOFF_WORK)/$(1)/$(1)_$(call grade_mhz,$(4)).$(3).sdc $(HANDOFF_WORK)/$(1)/$(1)_$(call grade_mhz,$(4)).$(3).slack \
	    -- env LEVEL=$(1) DB_DIR=$(2) LANE_VIEWS=$(HANDOFF_WORK)/edh_lane \
	       SDC_IN=constraints/$(1).$(3).sdc SDC_OUT=$(HANDOFF_WORK)/$(1)/$(1)_$(call grade_mhz,$(4)).$(3).sdc \
	       SLACK_FILE=$(HANDOFF_WORK)/$(1)/$(1)_$(call grade_mhz,$(4)).$(3).slack \
	       $(HANDOFF_OPENROAD) flow/handoff/mode_sdc.tcl
	env EDH_PERIOD_PS=$(4) flow/common/run_stage.sh sdc_check_$(1)_$(3)_$(4) $(HANDOFF_WORK) \
	    --in $(HANDOFF_WORK)/$(1)/$(1)_$(call grade_mhz,$(4)).$(3).sdc $(HANDOFF_WORK)/$(1)/$(1)_$(call grade_mhz,$(4)).$(3).slack \
	         flow/handoff/mode_sdc.tcl \
	    -- env LEVEL=$(1) DB_DIR=$(2) LANE_VIEWS=$(HANDOFF_WORK)/edh_lane \
	       SDC_IN=$(HANDOFF_WORK)/$(1)/$(1)_$(call grade_mhz,$(4)).$(3).sdc \
	       SLACK_FILE=$(HANDOFF_WORK)/$(1)/$(1)_$(call grade_mhz,$(4)).$(3).slack \
	       $(HANDOFF_OPENROAD) flow/handoff/mode_sdc.tcl
	@grep -h '^PASS' $(HANDOFF_WORK)/logs/sdc_check_$(1)_$(3)_$(4).log
	$(if $(filter func,$(3)),grep -Eq '^create_clock -name core_clk -period $(4)(\.0+)? ' \
	    $(HANDOFF_WORK)/$(1)/$(1)_$(call grade_mhz,$(4)).$(3).sdc)
endef

# Liberty in sta and LEF in openroad, on the written views
define handoff_checks
	$(HANDOFF_STAGE) liberty_check_$(1) $(HANDOFF_WORK) \
	    --in $(foreach corner,ss ff tt,$(HANDOFF_WORK)/$(1)/$(1)_$(corner).lib) flow/handoff/check_liberty.tcl \
	    -- env LEVEL=$(1) VIEW_DIR=$(HANDOFF_WORK)/$(1) sta -no_init -exit flow/handoff/check_liberty.tcl
	@grep -h '^PASS\|^insertion' $(HANDOFF_WORK)/logs/liberty_check_$(1).log
	$(HANDOFF_STAGE) lef_check_$(1) $(HANDOFF_WORK) \
	    --in $(HANDOFF_WORK)/$(1)/$(1).lef $(HANDOFF_WORK)/$(1)/$(1)_tt.lib $(2)/6_final.odb flow/handoff/check_lef.tcl \
	    -- env LEVEL=$(1) VIEW_DIR=$(HANDOFF_WORK)/$(1) DB_DIR=$(2) \
	       $(HANDOFF_OPENROAD) flow/handoff/check_lef.tcl
	@grep -h '^PASS' $(HANDOFF_WORK)/logs/lef_check_$(1).log
endef

# ----------------------------------------------------------------------------
# One revision
# ----------------------------------------------------------------------------
# The views are written afresh from the revision's routed databases, so the
# base and the ECO are built by the same commands. The top's Liberty view
# holds the lane's arcs, so it is written on this revision's lane views.
handoff: handoff-inputs
	$(call handoff_lane_view,ss)
	$(call handoff_lane_view,ff)
	$(call handoff_lane_view,tt)
	$(call handoff_top_view,ss)
	$(call handoff_top_view,ff)
	$(call handoff_top_view,tt)
	$(call handoff_sdc,edh_lane,$(HANDOFF_LANE),func,1176)
	$(call handoff_sdc,edh_lane,$(HANDOFF_LANE),shift,1176)
	$(call handoff_sdc,edh_lane,$(HANDOFF_LANE),func,1000)
	$(call handoff_sdc,edh_lane,$(HANDOFF_LANE),shift,1000)
	$(call handoff_sdc,grapnel_edh,$(HANDOFF_TOP),func,1176)
	$(call handoff_sdc,grapnel_edh,$(HANDOFF_TOP),shift,1176)
	$(call handoff_sdc,grapnel_edh,$(HANDOFF_TOP),func,1000)
	$(call handoff_sdc,grapnel_edh,$(HANDOFF_TOP),shift,1000)
	$(call handoff_checks,edh_lane,$(HANDOFF_LANE))
	$(call handoff_checks,grapnel_edh,$(HANDOFF_TOP))
	flow/handoff/collect.sh edh_lane $(REVISION) $(HANDOFF_LANE) $(HANDOFF_WORK)/edh_lane $(HANDOFF_DIR)/edh_lane
	flow/handoff/collect.sh grapnel_edh $(REVISION) $(HANDOFF_TOP) $(HANDOFF_WORK)/grapnel_edh $(HANDOFF_DIR)/grapnel_edh

# ----------------------------------------------------------------------------
# Pin order and macro placement for the integration notes
# ----------------------------------------------------------------------------
pin-tables:
	mkdir -p doc/generated
	env LANE_ODB=$(HANDOFF_LANE)/6_final.odb TOP_ODB=$(HANDOFF_TOP)/6_final.odb \
	    PINS_RST=doc/generated/pins.rst MACROS_RST=doc/generated/macros.rst \
	    $(HANDOFF_OPENROAD) flow/handoff/pin_table.tcl
	python3 -m docutils --halt=warning doc/integration.rst /dev/null

# ----------------------------------------------------------------------------
# Self-test of the hand-off checks
# ----------------------------------------------------------------------------
# Each bad input must fail on its own item: a revision without databases, a
# cut Liberty file, the slow view given as the fast one, a LEF pin moved, an
# SDC that lost its setup uncertainty, and one that still sources sdc.tcl.
HANDOFF_BAD := build/handoff/selftest

views-selftest:
	$(MAKE) --no-print-directory handoff REVISION=base
	rm -rf $(HANDOFF_BAD)
	mkdir -p $(HANDOFF_BAD)/views
	! $(MAKE) --no-print-directory handoff-inputs REVISION=selftest > $(HANDOFF_BAD)/inputs.log 2>&1
	grep -q 'needs build/edh_lane_selftest/6_final.odb' $(HANDOFF_BAD)/inputs.log
	cp build/handoff/base/work/edh_lane/edh_lane_*.lib build/handoff/base/work/edh_lane/edh_lane.lef \
	    $(HANDOFF_BAD)/views/
	head -c 20000 build/handoff/base/work/edh_lane/edh_lane_tt.lib > $(HANDOFF_BAD)/views/edh_lane_tt.lib
	! env LEVEL=edh_lane VIEW_DIR=$(HANDOFF_BAD)/views sta -no_init -exit flow/handoff/check_liberty.tcl \
	    > $(HANDOFF_BAD)/cut.log 2>&1
	grep -q '^FAIL liberty .*edh_lane_tt.lib' $(HANDOFF_BAD)/cut.log
	cp build/handoff/base/work/edh_lane/edh_lane_tt.lib $(HANDOFF_BAD)/views/
	sed 's/^library (edh_lane_ss)/library (edh_lane_ff)/' build/handoff/base/work/edh_lane/edh_lane_ss.lib \
	    > $(HANDOFF_BAD)/views/edh_lane_ff.lib
	grep -q '^library (edh_lane_ff)' $(HANDOFF_BAD)/views/edh_lane_ff.lib
	! env LEVEL=edh_lane VIEW_DIR=$(HANDOFF_BAD)/views sta -no_init -exit flow/handoff/check_liberty.tcl \
	    > $(HANDOFF_BAD)/swapped.log 2>&1
	grep -q '^FAIL clock-to-output edh_lane: .* ff .* ss ' $(HANDOFF_BAD)/swapped.log
	cp build/handoff/base/work/edh_lane/edh_lane_ff.lib $(HANDOFF_BAD)/views/
	awk '/^  PIN clk$$/ { pin = 1 } pin && /^ *RECT / && !done { sub(/RECT +[0-9.]+/, "RECT 1.000"); done = 1 } { print }' \
	    build/handoff/base/work/edh_lane/edh_lane.lef > $(HANDOFF_BAD)/views/edh_lane.lef
	! cmp -s $(HANDOFF_BAD)/views/edh_lane.lef build/handoff/base/work/edh_lane/edh_lane.lef
	! env LEVEL=edh_lane VIEW_DIR=$(HANDOFF_BAD)/views DB_DIR=build/edh_lane \
	    $(HANDOFF_OPENROAD) flow/handoff/check_lef.tcl > $(HANDOFF_BAD)/moved_pin.log 2>&1
	grep -q '^FAIL lef edh_lane: clk has other shapes' $(HANDOFF_BAD)/moved_pin.log
	grep -v '^set_clock_uncertainty -setup' build/handoff/base/work/edh_lane/edh_lane_1000.func.sdc \
	    > $(HANDOFF_BAD)/edh_lane.func.sdc
	! env LEVEL=edh_lane DB_DIR=build/edh_lane SDC_IN=$(HANDOFF_BAD)/edh_lane.func.sdc \
	    SLACK_FILE=build/handoff/base/work/edh_lane/edh_lane_1000.func.slack \
	    $(HANDOFF_OPENROAD) flow/handoff/mode_sdc.tcl > $(HANDOFF_BAD)/uncertainty.log 2>&1
	grep -q '^FAIL sdc worst_setup_ss' $(HANDOFF_BAD)/uncertainty.log
	! env LEVEL=edh_lane DB_DIR=build/edh_lane SDC_IN=constraints/edh_lane.func.sdc \
	    SLACK_FILE=build/handoff/base/work/edh_lane/edh_lane_1000.func.slack \
	    $(HANDOFF_OPENROAD) flow/handoff/mode_sdc.tcl > $(HANDOFF_BAD)/sourced.log 2>&1
	grep -q 'FAIL sdc constraints/edh_lane.func.sdc sources another file' $(HANDOFF_BAD)/sourced.log
	@echo "views selftest: every bad input failed as expected"
