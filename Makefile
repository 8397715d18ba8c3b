# ============================================================================
# Makefile : Grapnel-EDH build, tests and sign-off
# ============================================================================

SHELL := /bin/bash
.DEFAULT_GOAL := ci

# ----------------------------------------------------------------------------
# Speed grade
# ----------------------------------------------------------------------------
# The functional constraints take the core_clk period from EDH_PERIOD_PS
# (Grapnel-EDH specification, section 11). The own scripts and sign-off run
# at both periods, and the 850 MHz grade's runs set 1176 on their command
# lines. Set before the includes, because their immediate variables read it.
export EDH_PERIOD_PS ?= 1000
ifeq ($(filter 1000 1176,$(EDH_PERIOD_PS)),)
$(error EDH_PERIOD_PS is '$(EDH_PERIOD_PS)', not 1000 or 1176)
endif

# Every flow stage runs at the 1 GHz grade's 1000 ps, whatever the caller's
# period, so that an own script at 1176 that needs a stage finds it built
# and never rebuilds the layout at the slower period. Each stage counts the
# value into its hash.
FLOW_PERIOD_PS := 1000

# Suffix of a grade's sign-off names and own folders: none at 850 MHz,
# _g1000 at 1 GHz
grade_suffix = $(if $(filter 1000,$(1)),_g1000)
GRADE_SUFFIX := $(call grade_suffix,$(EDH_PERIOD_PS))

include flow/lane.mk
include flow/top.mk
include tb/bench.mk
include tests/lane_compare/lane_compare.mk
include tests/top_smoke/top_smoke.mk
include tests/xprop/xprop.mk
include tests/scan_shift/scan_shift.mk
include tests/signoff_own.mk
include tests/grade/grade.mk
include tests/spare_reach/spare_reach.mk
include tests/signoff_driver/signoff_driver.mk
include eco/eco.mk
include tests/ink_mask/ink_mask.mk
include flow/eco_lane.mk
include flow/eco_top.mk
include flow/mask_lane.mk
include flow/mask_top.mk
include tests/reset_reach/reset_reach.mk

SIGNOFF       := signoff run
SIGNOFF_JOBS  ?= 8
SIGNOFF_FLAGS ?=

.PHONY: ci grades-check own-tests function-lane function-top early-lane early-top early-lane-g1000 early-top-g1000
.PHONY: signoff signoff-lane signoff-top own-signoff
.PHONY: signoff-steps views

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
ci: grades-check own-tests mask-tests mask-cases function-top function-lane floorplan-check-lane floorplan-check-selftest \
    floorplan-check-top scan-shift-lane scan-shift-selftest signoff-driver-selftest reset-reach reset-reach-synth \
    reset-reach-selftest early-lane early-top early-lane-g1000 early-top-g1000
	@echo "ci: every step passed"

# The 1 GHz design descriptions must be what designs/grades.py writes
grades-check:
	python3 designs/grades.py --check

own-tests: model-test lane-compare top-smoke xprop xprop-selftest

# Only the placed netlist is built here. The final netlists' runs are
# steps of make signoff after the lane's build, and must not enter the flow
# while other steps read it.
scan-shift-lane scan-shift-selftest: $(if $(filter $(LANE_BUILD)/3_place.v,$(SCAN_LANE_NETLIST)),lane-place)

# ----------------------------------------------------------------------------
# Sign-off, function group
# ----------------------------------------------------------------------------
# The lane is tested where it stands, by the top's bench, so both levels run
# the same bench and each draws mutants in its own RTL.
function-top:
	$(SIGNOFF) signoff/grapnel_edh.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/ci/function_top

function-lane:
	$(SIGNOFF) signoff/edh_lane.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/ci/function_lane

# ----------------------------------------------------------------------------
# Sign-off, constraints before routing
# ----------------------------------------------------------------------------
early-lane: lane-place
	$(SIGNOFF) signoff/edh_lane.toml --early $(LANE_BUILD)/3_place.odb -j $(SIGNOFF_JOBS) --out build/ci/early_lane

early-top: top-place
	$(SIGNOFF) signoff/grapnel_edh.toml --early $(TOP_BUILD)/3_place.odb -j $(SIGNOFF_JOBS) --out build/ci/early_top

# The same placed databases against the 1 GHz grade's constraints and limits
early-lane-g1000: lane-place
	$(SIGNOFF) signoff/edh_lane_g1000.toml --early $(LANE_BUILD)/3_place.odb -j $(SIGNOFF_JOBS) --out build/ci/early_lane_g1000

early-top-g1000: top-place
	$(SIGNOFF) signoff/grapnel_edh_g1000.toml --early $(TOP_BUILD)/3_place.odb -j $(SIGNOFF_JOBS) --out build/ci/early_top_g1000

# ----------------------------------------------------------------------------
# Full sign-off
# ----------------------------------------------------------------------------
# Every level from a clean checkout to GDS, the whole sign-off runs of the
# lane and then of the top at both grades, the project's own scripts on the
# final files at both periods, and then the same for the ECO and ink-mask
# revisions. The layout is built once, at 1000 ps. Each own step of the
# 1 GHz grade ends in -g1000, reads the _g1000 sign-off runs and writes its
# own folders. The driver goes on after a failed step, runs every step
# whose inputs were built, and ends with a summary. It fails if any step
# failed or was not run. The step tables are exported, because make would
# split a multi-line argument into recipe lines. SIGNOFF_FLAGS goes to every
# whole sign-off run (--release for a release, which refuses --record).
# STEP_JOBS steps run side by side, each sign-off run with SIGNOFF_JOBS
# processes, and each step writes build/signoff_steps/STEP.log.
STEP_JOBS       ?= 3
SIGNOFF_DRIVER  := STEP_JOBS=$(STEP_JOBS) tests/signoff_driver/run_steps.sh
SIGNOFF_SUMMARY ?= build/signoff_summary.txt

# $(call signoff_config,NAME): the whole run of signoff/NAME.toml, which
# writes build/signoff/NAME
signoff_config = $(SIGNOFF) signoff/$(1).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# Step, steps that must pass, steps that must have run, command
define SIGNOFF_BUILD_STEPS
lane-final                -                     -                                     $(MAKE) lane-final
top-final                 lane-final            -                                     $(MAKE) top-final
endef

define SIGNOFF_BASE_STEPS
signoff-lane              lane-final            -                                     $(call signoff_config,edh_lane)
signoff-top               top-final             signoff-lane                          $(call signoff_config,grapnel_edh)
signoff-lane-g1000        lane-final            -                                     $(call signoff_config,edh_lane_g1000)
signoff-top-g1000         top-final             signoff-lane-g1000                    $(call signoff_config,grapnel_edh_g1000)
endef

# Scan shift and the four-state simulation of the final netlists, one
# folder for each grade
final_scan  = EDH_PERIOD_PS=$(1) SCAN_DIR=build/scan_shift_final$(call grade_suffix,$(1)) \
              SCAN_LANE_NETLIST=build/edh_lane/6_final.v SCAN_TOP_NETLIST=build/grapnel_edh/6_final.v \
              SCAN_LANE_CHAINS=build/edh_lane/scan_chains.txt
final_xprop = EDH_PERIOD_PS=$(1) XPROP_DIR=build/xprop_final$(call grade_suffix,$(1)) \
              XPROP_NETLIST="build/grapnel_edh/6_final.v build/edh_lane/6_final.v" XPROP_RTL=

# $(call base_own_steps,PERIOD,STEP SUFFIX): the own scripts at one grade
define base_own_steps
flat-timing$(2)             -                     signoff-lane$(2),signoff-top$(2)          $(MAKE) flat-timing EDH_PERIOD_PS=$(1)
targets-check$(2)           -                     flat-timing$(2)                         $(MAKE) targets-check EDH_PERIOD_PS=$(1)
flat-timing-selftest$(2)    -                     signoff-lane$(2),signoff-top$(2)          $(MAKE) flat-timing-selftest EDH_PERIOD_PS=$(1)
targets-check-selftest$(2)  top-final             flat-timing$(2)                         $(MAKE) targets-check-selftest EDH_PERIOD_PS=$(1)
scan-shift-final$(2)        lane-final,top-final  -                                     $(MAKE) scan-shift $(call final_scan,$(1))
xprop-final$(2)             lane-final,top-final  -                                     $(MAKE) xprop $(call final_xprop,$(1))
lane-loops$(2)              -                     signoff-lane$(2)                        $(MAKE) lane-loops EDH_PERIOD_PS=$(1)
lane-loops-selftest$(2)     -                     signoff-lane$(2)                        $(MAKE) lane-loops-selftest EDH_PERIOD_PS=$(1)
floorplan-check-finals$(2)  lane-final,top-final  -                                     $(MAKE) floorplan-check-lane-final floorplan-check-top-final EDH_PERIOD_PS=$(1)
spare-reach-lane$(2)        lane-final            -                                     $(MAKE) spare-reach-lane EDH_PERIOD_PS=$(1)
spare-reach-top$(2)         top-final             -                                     $(MAKE) spare-reach-top EDH_PERIOD_PS=$(1)
spare-reach-selftest$(2)    lane-final,top-final  -                                     $(MAKE) spare-reach-selftest EDH_PERIOD_PS=$(1)
endef

define SIGNOFF_OWN_STEPS
$(call base_own_steps,1176,)
$(call base_own_steps,1000,-g1000)
reset-reach-final           top-final             -                                     $(MAKE) reset-reach-netlist RESET_REACH_NAME=final RESET_REACH_NETLIST=$(TOP_BUILD)/6_final.v
endef

export SIGNOFF_BUILD_STEPS SIGNOFF_BASE_STEPS SIGNOFF_OWN_STEPS SIGNOFF_ECO_STEPS SIGNOFF_MASK_STEPS

signoff:
	$(SIGNOFF_DRIVER) $(SIGNOFF_SUMMARY) SIGNOFF_BUILD_STEPS SIGNOFF_BASE_STEPS SIGNOFF_OWN_STEPS SIGNOFF_ECO_STEPS \
	    SIGNOFF_MASK_STEPS

# One grade's sign-off, EDH_PERIOD_PS=1176 for 850 MHz
signoff-lane: lane-final
	$(call signoff_config,edh_lane$(GRADE_SUFFIX))

signoff-top: top-final signoff-lane
	$(call signoff_config,grapnel_edh$(GRADE_SUFFIX))

own-signoff:
	$(SIGNOFF_DRIVER) build/own_signoff_summary.txt SIGNOFF_BUILD_STEPS SIGNOFF_BASE_STEPS SIGNOFF_OWN_STEPS

# The steps of make signoff, checked and listed without running them
signoff-steps:
	@$(SIGNOFF_DRIVER) --list SIGNOFF_BUILD_STEPS SIGNOFF_BASE_STEPS SIGNOFF_OWN_STEPS SIGNOFF_ECO_STEPS \
	    SIGNOFF_MASK_STEPS

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# GDS, LEF, Liberty, netlist, SPEF and SDC of both levels, for each revision
# in build/handoff/REVISION, from the routed databases already built.
include flow/handoff.mk

views: $(addprefix views-,$(REVISIONS))
