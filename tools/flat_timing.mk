################################################################################
# flat_timing.mk : flat timing of both levels with extracted parasitics
################################################################################

ifndef FLAT_TIMING_MK
FLAT_TIMING_MK := 1

# Also runs on its own with 'make -f tools/flat_timing.mk', taking the flow from the Makefile
ifeq ($(filter Makefile,$(MAKEFILE_LIST)),)
include Makefile
endif

FLAT_DIR               ?= $(BUILD)/flat_timing
FLAT_PARTITION_NETLIST ?= $(BUILD)/tuple_engine/final.v
FLAT_PARTITION_SPEF    ?= $(BUILD)/tuple_engine/final.spef
FLAT_TOP_NETLIST       ?= $(BUILD)/megaflow_cache/final.v
FLAT_TOP_SPEF          ?= $(BUILD)/megaflow_cache/final.spef
FLAT_BUDGETS           ?= signoff/tuple_engine.toml
FLAT_SESSIONS          := SS.func SS.shift FF.func FF.shift
FLAT_EVERY_PIN         ?= 0

# ------------------------------------------------------------------------------
# One session
# ------------------------------------------------------------------------------
# One corner is loaded a session, as sign-off times them. The layout tool runs
# the script; it times the flat design in seconds where sta takes minutes.
# $(1) corner, $(2) mode, $(3) partition SPEF, $(4) budgets, $(5) report folder
define flat_timing_session
mkdir -p $(5) && \
FLOW_ROOT=$(CURDIR) FLOW_BUILD=$(5) FLOW_SDC=constraints/megaflow_cache.$(2).sdc \
FLOW_THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
FLAT_CORNER=$(1) FLAT_MODE=$(2) FLAT_SDC=constraints/megaflow_cache.$(2).sdc \
FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
FLAT_PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) FLAT_PARTITION_SPEF=$(3) \
FLAT_BUDGETS=$(4) FLAT_REPORT_DIR=$(5) FLAT_EVERY_PIN=$(FLAT_EVERY_PIN) \
$(PIN) $(LAYOUT_TOOL) -no_splash -exit -threads $(THREADS) scripts/flat_timing.tcl > $(5)/flat.log 2>&1
endef

flat_summary = grep -E '^(flat timing|flat: (setup|hold|parasitics|reset [a-z_]+ (on|into) )|fail:)' $(1)

# ------------------------------------------------------------------------------
# Four sessions
# ------------------------------------------------------------------------------
# Every session runs, and the target fails when any of them fails or says no
# verdict.
flat-timing:
	@status=0; \
	for session in $(FLAT_SESSIONS); do \
	  corner=$${session%.*}; mode=$${session#*.}; dir=$(FLAT_DIR)/$$corner.$$mode; \
	  echo "flat timing: $$corner $$mode"; \
	  $(call flat_timing_session,$$corner,$$mode,$(FLAT_PARTITION_SPEF),$(FLAT_BUDGETS),$$dir); \
	  result=$$?; \
	  $(call flat_summary,$$dir/flat.log); \
	  if [ $$result -ne 0 ] || ! grep -q "^flat timing $$corner $$mode: passed" $$dir/flat.log; then \
	    status=1; \
	  fi; \
	done; \
	if [ $$status -ne 0 ]; then echo "FAIL flat timing: see $(FLAT_DIR)/*/flat.log"; exit 1; fi; \
	echo "PASS flat timing: $(FLAT_SESSIONS)"

# ------------------------------------------------------------------------------
# Spoiled cases
# ------------------------------------------------------------------------------
# Each must fail on the finding that its note names: a missing partition SPEF,
# the top's share of the slot bus cut to 200 ps, and the reset synchronizers'
# spread bounded at 100 ps in place of the period.
FLAT_CASE_DIR  = $(FLAT_DIR)/cases
FLAT_TIGHT     = tests/cases/flat_timing_tight_budget.toml

flat-timing-case:
	@echo "flat timing, missing SPEF: SS func"
	@$(call flat_timing_session,SS,func,$(FLAT_CASE_DIR)/missing.spef,$(FLAT_BUDGETS),$(FLAT_CASE_DIR)/missing_spef); \
	result=$$?; $(call flat_summary,$(FLAT_CASE_DIR)/missing_spef/flat.log); \
	if [ $$result -eq 0 ] || ! grep -q '^fail: missing input .*missing.spef' $(FLAT_CASE_DIR)/missing_spef/flat.log; then \
	  echo "FAIL flat timing, missing SPEF: the case passed"; exit 1; \
	fi; \
	echo "PASS flat timing, missing SPEF: the run fails on it"
	@echo "flat timing, tight budget: SS func"
	@$(call flat_timing_session,SS,func,$(FLAT_PARTITION_SPEF),$(FLAT_TIGHT),$(FLAT_CASE_DIR)/tight_budget); \
	result=$$?; $(call flat_summary,$(FLAT_CASE_DIR)/tight_budget/flat.log) | grep -v 'lookup_\|check_status\|ring_'; \
	if [ $$result -eq 0 ] || ! grep -q '^flat: u_tuple[0-7] *slot_\*  *input  setup .*over budget' $(FLAT_CASE_DIR)/tight_budget/flat.log; then \
	  echo "FAIL flat timing, tight budget: the case passed"; exit 1; \
	fi; \
	echo "PASS flat timing, tight budget: the run fails on it"
	@echo "flat timing, tight reset spread: SS func"
	@export FLAT_RESET_SPREAD_PS=100; \
	$(call flat_timing_session,SS,func,$(FLAT_PARTITION_SPEF),$(FLAT_BUDGETS),$(FLAT_CASE_DIR)/tight_reset); \
	result=$$?; $(call flat_summary,$(FLAT_CASE_DIR)/tight_reset/flat.log) | grep 'reset\|flat timing'; \
	if [ $$result -eq 0 ] || ! grep -q '^fail: reset rst_n on clk: synchronizers spread .*bound 100.0 ps' $(FLAT_CASE_DIR)/tight_reset/flat.log; then \
	  echo "FAIL flat timing, tight reset spread: the case passed"; exit 1; \
	fi; \
	echo "PASS flat timing, tight reset spread: the run fails on it"

# ------------------------------------------------------------------------------
# Every pin
# ------------------------------------------------------------------------------
# The same sessions with every pin of each budget judged on its own path.
# make signoff runs it on the late change's assembly (eco-flat-timing-pins)
# and not on the frozen one, whose listed miss it fails.
flat-timing-pins:
	@$(MAKE) --no-print-directory -f Makefile flat-timing FLAT_EVERY_PIN=1 FLAT_DIR=$(FLAT_DIR)_pins

.PHONY: flat-timing flat-timing-case flat-timing-pins

endif
