# ============================================================================
# Makefile : Grapnel-EDH build, tests and sign-off
# ============================================================================

SHELL := /bin/bash
.DEFAULT_GOAL := ci

include flow/lane.mk
include flow/top.mk
include tb/bench.mk
include tests/lane_compare/lane_compare.mk
include tests/top_smoke/top_smoke.mk
include tests/xprop/xprop.mk
include tests/scan_shift/scan_shift.mk

SIGNOFF      := signoff run
SIGNOFF_JOBS ?= 8

.PHONY: ci own-tests function-lane function-top early-lane early-top

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
ci: own-tests function-top function-lane floorplan-check-lane floorplan-check-selftest scan-shift-lane scan-shift-selftest early-lane early-top
	@echo "ci: every step passed"

own-tests: model-test lane-compare top-smoke xprop xprop-selftest

scan-shift-lane scan-shift-selftest: lane-place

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
