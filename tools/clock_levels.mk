################################################################################
# clock_levels.mk : clock insertion and skew across both levels
################################################################################

ifndef CLOCK_LEVELS_MK
CLOCK_LEVELS_MK := 1

# Also runs on its own with 'make -f tools/clock_levels.mk', taking the flow from the Makefile
ifeq ($(filter Makefile,$(MAKEFILE_LIST)),)
include Makefile
endif

CLOCK_DIR               ?= $(BUILD)/clock_levels
CLOCK_SOURCE            ?= $(BUILD)
CLOCK_PARTITION_NETLIST ?= $(CLOCK_SOURCE)/tuple_engine/final.v
CLOCK_PARTITION_SPEF    ?= $(CLOCK_SOURCE)/tuple_engine/final.spef
CLOCK_SDC               := constraints/megaflow_cache.func.sdc
CLOCK_CORNERS           := SS TT FF
CLOCK_SKEW_BOUND        ?= 50
CLOCK_UNTIMED_PORTS     ?= rst_n ring_rst_n scan_en

# The top is measured at its final stage, or at an earlier one (cts, route)
# from that stage's database with the flow's wire estimates.
CLOCK_TOP_STAGE         ?= final
ifeq ($(CLOCK_TOP_STAGE),final)
CLOCK_TOP_NETLIST       ?= $(CLOCK_SOURCE)/megaflow_cache/final.v
CLOCK_TOP_SPEF          ?= $(CLOCK_SOURCE)/megaflow_cache/final.spef
CLOCK_TOP_FILES         :=
else
CLOCK_TOP_NETLIST       ?= $(CLOCK_DIR)/megaflow_cache.$(CLOCK_TOP_STAGE).v
CLOCK_TOP_SPEF          ?= $(CLOCK_DIR)/megaflow_cache.$(CLOCK_TOP_STAGE).spef
CLOCK_TOP_FILES         := $(CLOCK_TOP_NETLIST) $(CLOCK_TOP_SPEF)
endif

# ------------------------------------------------------------------------------
# Top netlist of an earlier stage
# ------------------------------------------------------------------------------
ifneq ($(CLOCK_TOP_STAGE),final)
$(CLOCK_TOP_FILES) &: $(CLOCK_SOURCE)/megaflow_cache/$(CLOCK_TOP_STAGE).odb scripts/clock_levels.tcl
	@echo "clock levels: top netlist from $<"
	@mkdir -p $(CLOCK_DIR)
	@FLOW_DESIGN=megaflow_cache FLOW_ROOT=$(CURDIR) FLOW_BUILD=$(CLOCK_SOURCE)/megaflow_cache \
	FLOW_BUILD_ROOT=$(CLOCK_SOURCE) FLOW_PARTITION_VIEWS=$(CLOCK_SOURCE)/tuple_engine/views \
	FLOW_SDC=$(CLOCK_SDC) FLOW_THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	FLOW_HOOKS=tools/layout_hooks.tcl FLOW_BACKEND_HOOKS=$(BACKEND_HOOKS) \
	CLOCK_STEP=netlist CLOCK_TOP_STAGE=$(CLOCK_TOP_STAGE) \
	CLOCK_TOP_NETLIST=$(CLOCK_TOP_NETLIST) CLOCK_TOP_SPEF=$(CLOCK_TOP_SPEF) \
	$(PIN) $(LAYOUT_TOOL) -no_splash -exit -threads $(THREADS) scripts/clock_levels.tcl \
	  > $(CLOCK_DIR)/netlist.log 2>&1 || { grep -E 'fail|Error' $(CLOCK_DIR)/netlist.log | tail -5; exit 1; }
	@test -s $(CLOCK_TOP_NETLIST) && test -s $(CLOCK_TOP_SPEF)
endif

# ------------------------------------------------------------------------------
# One session
# ------------------------------------------------------------------------------
# One corner is loaded a session, as sign-off times them.
# $(1) corner, $(2) partition SPEF, $(3) case script, $(4) report folder
define clock_levels_session
mkdir -p $(4) && \
FLOW_ROOT=$(CURDIR) FLOW_BUILD=$(4) FLOW_SDC=$(CLOCK_SDC) \
FLOW_THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
CLOCK_CORNER=$(1) CLOCK_SDC=$(CLOCK_SDC) CLOCK_TOP_STAGE=$(CLOCK_TOP_STAGE) \
CLOCK_TOP_NETLIST=$(CLOCK_TOP_NETLIST) CLOCK_TOP_SPEF=$(CLOCK_TOP_SPEF) \
CLOCK_PARTITION_NETLIST=$(CLOCK_PARTITION_NETLIST) CLOCK_PARTITION_SPEF=$(2) \
CLOCK_SKEW_BOUND=$(CLOCK_SKEW_BOUND) CLOCK_UNTIMED_PORTS="$(CLOCK_UNTIMED_PORTS)" \
CLOCK_CASE=$(3) CLOCK_REPORT=$(4)/latency.rpt \
$(PIN) $(LAYOUT_TOOL) -no_splash -exit -threads $(THREADS) scripts/clock_levels.tcl > $(4)/clock.log 2>&1
endef

clock_summary = grep -E '^(clock levels [A-Z]+|insertion|ports|fail):' $(1)

# ------------------------------------------------------------------------------
# Three corners
# ------------------------------------------------------------------------------
# Every corner runs, and the target fails when any of them fails or says no
# verdict.
clock-levels: $(CLOCK_TOP_FILES)
	@status=0; \
	for corner in $(CLOCK_CORNERS); do \
	  dir=$(CLOCK_DIR)/$$corner; \
	  echo "clock levels: $$corner, top at stage $(CLOCK_TOP_STAGE)"; \
	  $(call clock_levels_session,$$corner,$(CLOCK_PARTITION_SPEF),,$$dir); \
	  result=$$?; \
	  $(call clock_summary,$$dir/clock.log); \
	  if [ $$result -ne 0 ] || ! grep -q "^clock levels $$corner: passed" $$dir/clock.log; then \
	    status=1; \
	  fi; \
	done; \
	if [ $$status -ne 0 ]; then echo "FAIL clock levels: see $(CLOCK_DIR)/*/clock.log"; exit 1; fi; \
	echo "PASS clock levels: $(CLOCK_CORNERS)"

# ------------------------------------------------------------------------------
# Spoiled cases
# ------------------------------------------------------------------------------
# Each must fail on the finding that its note names: a missing partition SPEF,
# and u_tuple5 clocked 200 ps late, which pushes the skew of both clk
# crossings with the top over the bound.
CLOCK_CASE_DIR  = $(CLOCK_DIR)/cases
CLOCK_LATE      = tests/cases/clock_levels_late_partition.tcl

clock-levels-case: $(CLOCK_TOP_FILES)
	@echo "clock levels, missing SPEF: SS"
	@$(call clock_levels_session,SS,$(CLOCK_CASE_DIR)/missing.spef,,$(CLOCK_CASE_DIR)/missing_spef); \
	result=$$?; $(call clock_summary,$(CLOCK_CASE_DIR)/missing_spef/clock.log); \
	if [ $$result -eq 0 ] || ! grep -q '^fail: missing input .*missing.spef' $(CLOCK_CASE_DIR)/missing_spef/clock.log; then \
	  echo "FAIL clock levels, missing SPEF: the case passed"; exit 1; \
	fi; \
	echo "PASS clock levels, missing SPEF: the run fails on it"
	@echo "clock levels, late partition: SS"
	@$(call clock_levels_session,SS,$(CLOCK_PARTITION_SPEF),$(CLOCK_LATE),$(CLOCK_CASE_DIR)/late_partition); \
	result=$$?; log=$(CLOCK_CASE_DIR)/late_partition/clock.log; \
	grep -E '^(clock levels [A-Z]+|fail): .*(u_tuple5|failed|passed)' $$log; \
	if [ $$result -eq 0 ] || ! grep -q '^fail: u_tuple5 clk in top skew [0-9]' $$log || \
	   ! grep -q '^fail: u_tuple5 clk out top skew -' $$log; then \
	  echo "FAIL clock levels, late partition: the case passed"; exit 1; \
	fi; \
	echo "PASS clock levels, late partition: the run fails on it"

.PHONY: clock-levels clock-levels-case

endif
