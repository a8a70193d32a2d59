################################################################################
# hold_ends.mk : sign-off and flow hold at the worst ends
################################################################################

ifndef HOLD_ENDS_MK
HOLD_ENDS_MK := 1

# Also runs on its own with 'make -f tools/hold_ends.mk', taking the flow from the Makefile
ifeq ($(filter Makefile,$(MAKEFILE_LIST)),)
include Makefile
endif

HOLD_ENDS_DIR     ?= $(BUILD)/hold_ends
HOLD_ENDS_SIGNOFF ?= $(BUILD)/signoff
HOLD_ENDS_LEVELS  := tuple_engine megaflow_cache
HOLD_ENDS_CASE    := tests/cases/hold_ends_short_report.rpt

# ------------------------------------------------------------------------------
# One level
# ------------------------------------------------------------------------------
# Sign-off's ends are listed first, the layout tool times them and the flow's
# own worst ends at FF on the level's final database and SPEF, and the table
# is written last. The table stays only when all three steps passed.
# $(1) level, $(2) sign-off hold report, $(3) output folder
define hold_ends_level
mkdir -p $(3) && rm -f $(3)/$(1).rst $(3)/$(1).rst.part $(3)/$(1).ends && \
python3 scripts/hold_ends.py ends $(2) > $(3)/$(1).list && \
{ FLOW_DESIGN=$(1) FLOW_ROOT=$(CURDIR) FLOW_BUILD=$(BUILD)/$(1) FLOW_BUILD_ROOT=$(BUILD) \
  FLOW_SDC=constraints/$(1).func.sdc FLOW_THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
  FLOW_HOOKS=tools/layout_hooks.tcl FLOW_BACKEND_HOOKS=$(BACKEND_HOOKS) \
  HOLD_ENDS_LIST=$(3)/$(1).list HOLD_ENDS_OUT=$(3)/$(1).ends \
  $(PIN) $(LAYOUT_TOOL) -no_splash -exit -threads $(THREADS) scripts/hold_ends.tcl > $(3)/$(1).log 2>&1; \
  session=$$?; grep -E '^(fail|hold ends)' $(3)/$(1).log; \
  [ $$session -eq 0 ] && grep -q "^hold ends $(1): timed" $(3)/$(1).log || \
  { grep -E 'ERROR|Error' $(3)/$(1).log | tail -5; false; }; } && \
python3 scripts/hold_ends.py table $(1) $(2) $(3)/$(1).ends > $(3)/$(1).rst.part && \
mv $(3)/$(1).rst.part $(3)/$(1).rst
endef

# ------------------------------------------------------------------------------
# Both levels
# ------------------------------------------------------------------------------
# Every level runs, and the target fails when any of them fails.
hold-ends:
	@status=0; \
	for level in $(HOLD_ENDS_LEVELS); do \
	  echo "hold ends: $$level"; \
	  if $(call hold_ends_level,$$level,$(HOLD_ENDS_SIGNOFF)/$$level/timing/func/FF/hold.rpt,$(HOLD_ENDS_DIR)); then \
	    cat $(HOLD_ENDS_DIR)/$$level.rst; \
	  else \
	    status=1; \
	  fi; \
	done; \
	if [ $$status -ne 0 ]; then echo "FAIL hold ends: see $(HOLD_ENDS_DIR)/*.log"; exit 1; fi; \
	echo "PASS hold ends: $(HOLD_ENDS_LEVELS) in $(HOLD_ENDS_DIR)"

# ------------------------------------------------------------------------------
# Spoiled case
# ------------------------------------------------------------------------------
# The partition's FF hold report cut after its fourth path, on which the
# parser must stop.
hold-ends-case:
	@echo "hold ends, short report: $(HOLD_ENDS_CASE)"
	@mkdir -p $(HOLD_ENDS_DIR)/cases
	@python3 scripts/hold_ends.py ends $(HOLD_ENDS_CASE) > $(HOLD_ENDS_DIR)/cases/short_report.list \
	  2> $(HOLD_ENDS_DIR)/cases/short_report.log; \
	result=$$?; cat $(HOLD_ENDS_DIR)/cases/short_report.log; \
	if [ $$result -eq 0 ] || ! grep -q '^fail: .*: 4 paths, 10 expected$$' $(HOLD_ENDS_DIR)/cases/short_report.log; then \
	  echo "FAIL hold ends, short report: the case passed"; exit 1; \
	fi; \
	echo "PASS hold ends, short report: the parser fails on it"

.PHONY: hold-ends hold-ends-case

endif
