# ============================================================================
# ink_mask.mk : directed ink-mask cases on the lane and the top
# ============================================================================

# INK_MASK_SRC may name another patched copy, so the same cases can be run
# against a deliberately broken one. The base and ECO revisions run the same
# benches, where offset 0x37 must hold no register.
INK_MASK_DIR     := build/eco/ink_mask_cases
INK_MASK_DEFAULT := build/eco/mask_src
INK_MASK_SRC     := $(INK_MASK_DEFAULT)
INK_MASK_CASES   := $(INK_MASK_DIR)/cases.hex
INK_MASK_SIM     := $(wildcard sim/*.sv)
INK_MASK_LANE_TB := tests/ink_mask/edh_ink_mask_tb.sv
INK_MASK_TOP_TB  := tests/ink_mask/edh_ink_mask_top_tb.sv
INK_MASK_TOP_INC := tests/common/grapnel_edh_harness.svh

# Run name, RTL folder and revision of each run
INK_MASK_RUNS := ink_mask:$(INK_MASK_SRC):ink_mask eco:$(ECO_SRC):eco base:.:base

# Each copy gets its own build folder, named after its path
ink_mask_work = $(INK_MASK_DIR)/$(if $(filter ink_mask,$(1)),$(subst /,_,$(INK_MASK_SRC)),$(1))

.PHONY: mask-cases mask-cases-run mask-cases-lane mask-cases-top

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# The benches are built in a second make, so that the file lists are read
# after the patched copies exist.
mask-cases: eco-src $(if $(filter $(INK_MASK_DEFAULT),$(INK_MASK_SRC)),mask-src)
	@test -f $(INK_MASK_SRC)/rtl/edh_lane.sv || { echo "mask-cases: no lane in $(INK_MASK_SRC)"; exit 1; }
	@$(MAKE) --no-print-directory mask-cases-run

$(INK_MASK_CASES): $(ECO_STAMP) tests/ink_mask/gen_mask_cases.py
	mkdir -p $(INK_MASK_DIR)
	PYTHONDONTWRITEBYTECODE=1 python3 tests/ink_mask/gen_mask_cases.py \
	    --model $(ECO_SRC)/model --out $@ > $(INK_MASK_DIR)/cases.log 2>&1 \
	    || { cat $(INK_MASK_DIR)/cases.log; rm -f $@; exit 1; }

# ----------------------------------------------------------------------------
# Benches
# ----------------------------------------------------------------------------
# Name, RTL folder: the lane bench and the top bench of one copy
define INK_MASK_BENCHES
$(call ink_mask_work,$(1))/lane/Vedh_ink_mask_tb: $(wildcard $(2)/rtl/*.sv) $(INK_MASK_SIM) $(INK_MASK_LANE_TB)
	mkdir -p $$(@D)
	verilator --binary --timing -j 4 --timescale 1ps/1ps -Wno-ZERODLY -Wno-fatal \
	    --top-module edh_ink_mask_tb -Mdir $$(@D) \
	    $(wildcard $(2)/rtl/*.sv) $(INK_MASK_SIM) $(INK_MASK_LANE_TB) \
	    > $$(@D)/build.log 2>&1 || { tail -n 30 $$(@D)/build.log; exit 1; }

$(call ink_mask_work,$(1))/top/Vedh_ink_mask_top_tb: $(wildcard $(2)/rtl/*.sv) $(INK_MASK_SIM) $(INK_MASK_TOP_TB) $(INK_MASK_TOP_INC)
	mkdir -p $$(@D)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	    --x-assign unique --x-initial unique \
	    --top-module edh_ink_mask_top_tb -Mdir $$(@D) -Itests/common \
	    $(wildcard $(2)/rtl/*.sv) $(INK_MASK_SIM) $(INK_MASK_TOP_TB) \
	    > $$(@D)/build.log 2>&1 || { tail -n 30 $$(@D)/build.log; exit 1; }
endef

$(foreach run,$(INK_MASK_RUNS),$(eval $(call INK_MASK_BENCHES,$(word 1,$(subst :, ,$(run))),$(word 2,$(subst :, ,$(run))))))

INK_MASK_LANE_BINS := $(foreach run,$(INK_MASK_RUNS),$(call ink_mask_work,$(word 1,$(subst :, ,$(run))))/lane/Vedh_ink_mask_tb)
INK_MASK_TOP_BINS  := $(foreach run,$(INK_MASK_RUNS),$(call ink_mask_work,$(word 1,$(subst :, ,$(run))))/top/Vedh_ink_mask_top_tb)

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# A run passes when it ends with BENCH PASS, reports no failed check and
# every case line passes or is skipped for the base revision. Every run is
# made before the target fails.
INK_MASK_CHECK = \
	log=$$work/$$bench.log; \
	timeout 600 $$work/$$bench/$$binary +verilator+quiet +revision=$$revision $$arguments > $$log 2>&1; \
	status=$$?; \
	grep '^CASE\|^MISMATCH\|^mid-stream' $$log | sed "s/^/  /"; \
	if [ $$status -eq 0 ] && grep -Eq '^[0-9]+ passed, 0 failed$$' $$log \
	   && ! grep -q '^CASE .* FAIL' $$log && grep -q '^CASE ' $$log \
	   && [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ]; then \
	  echo "mask-cases: $$bench $$name PASS ($$(grep -c '^CASE .* PASS' $$log) cases)"; \
	else \
	  echo "mask-cases: $$bench $$name FAIL ($$log)"; failed=1; \
	fi

mask-cases-lane: $(INK_MASK_LANE_BINS) $(INK_MASK_CASES)
	@cat $(INK_MASK_DIR)/cases.log
	@failed=0; bench=lane; binary=Vedh_ink_mask_tb; arguments=+cases=$(INK_MASK_CASES); \
	for run in $(INK_MASK_RUNS); do \
	  name=$${run%%:*}; revision=$${run##*:}; \
	  work=$$(case $$name in ink_mask) echo $(call ink_mask_work,ink_mask);; *) echo $(INK_MASK_DIR)/$$name;; esac); \
	  $(INK_MASK_CHECK); \
	done; \
	exit $$failed

mask-cases-top: $(INK_MASK_TOP_BINS)
	@failed=0; bench=top; binary=Vedh_ink_mask_top_tb; arguments="+verilator+seed+1 +verilator+rand+reset+2"; \
	for run in $(INK_MASK_RUNS); do \
	  name=$${run%%:*}; revision=$${run##*:}; \
	  work=$$(case $$name in ink_mask) echo $(call ink_mask_work,ink_mask);; *) echo $(INK_MASK_DIR)/$$name;; esac); \
	  $(INK_MASK_CHECK); \
	done; \
	exit $$failed

mask-cases-run:
	@status=0; \
	$(MAKE) --no-print-directory mask-cases-lane || status=1; \
	$(MAKE) --no-print-directory mask-cases-top || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Report guard
# ----------------------------------------------------------------------------
# The stage's timing report stops on a taken spare's pin that it cannot pair
# with the same spare's other pin. The session times two good paths on the
# routed ink-mask lane, then one that starts at a taken buffer's output, and
# must end with the guard's own error.
MASK_GUARD_DIR  ?= build/own/mask_report_guard
MASK_GUARD_LANE ?= $(LANE_MASK_BUILD)
MASK_GUARD_LOG  := $(MASK_GUARD_DIR)/report_guard.log

.PHONY: mask-report-selftest

mask-report-selftest:
	mkdir -p $(MASK_GUARD_DIR)
	! env MASK_DIR=$(MASK_GUARD_LANE) timeout 600 openroad -no_init -exit -threads 4 \
	    tests/ink_mask/report_guard_selftest.tcl > $(MASK_GUARD_LOG) 2>&1
	grep '^report guard selftest: ' $(MASK_GUARD_LOG)
	test "$$(grep -c '^report guard selftest: good ' $(MASK_GUARD_LOG))" -eq 2
	grep -q '^report guard selftest: bad path from spare_' $(MASK_GUARD_LOG)
	grep -Eq '^Error: .*ink mask: cannot take the arc through spare_[^ ]+ on the worst path of take output$$' \
	    $(MASK_GUARD_LOG)
	@echo "mask report selftest: the guard stopped the bad path"
