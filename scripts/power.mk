################################################################################
# power.mk : power breakdown of a sign-off run and its case
################################################################################

ifndef POWER_MK
POWER_MK := 1

# Also runs on its own with 'make -f scripts/power.mk', taking the flow from the Makefile
ifeq ($(filter Makefile,$(MAKEFILE_LIST)),)
include Makefile
endif

SIGNOFF_DIR    ?= $(BUILD)/signoff/tuple_engine
POWER_FLAGS    ?=
POWER           = $(BUILD)/checks/power
POWER_CASE      = tests/cases/power_unparsed_line.tsv
POWER_CASE_DIR  = $(POWER)/case

# The script reads the sign-off report, the power table and its grouping, the
# macros' Liberty, the activity and the routed netlist.
POWER_INPUTS = report.json power/instances.tsv power/clocks.log activity/activity.tcl layout/final.v

power-record:
	@test -f $(SIGNOFF_DIR)/report.json || { echo "FAIL power record: no sign-off run in $(SIGNOFF_DIR)"; exit 1; }
	@mkdir -p $(POWER)
	@$(PIN) python3 scripts/power_breakdown.py $(POWER_FLAGS) $(SIGNOFF_DIR) > $(POWER)/$(notdir $(SIGNOFF_DIR)).rst; \
	status=$$?; cat $(POWER)/$(notdir $(SIGNOFF_DIR)).rst; exit $$status

# The case takes every input from a real run except the power table, so the
# script can fail only on the case's broken row.
check-power-case:
	@echo "power breakdown, spoiled case: $(POWER_CASE) on $(SIGNOFF_DIR)"
	@for input in $(POWER_INPUTS); do \
	  test -f $(SIGNOFF_DIR)/$$input || { echo "FAIL power case: $(SIGNOFF_DIR)/$$input is missing"; exit 1; }; \
	done
	@rm -rf $(POWER_CASE_DIR)
	@mkdir -p $(POWER_CASE_DIR)/power $(POWER_CASE_DIR)/activity $(POWER_CASE_DIR)/layout
	@for input in $(POWER_INPUTS) $(patsubst $(SIGNOFF_DIR)/%,%,$(wildcard $(SIGNOFF_DIR)/power/macro*.lib)); do \
	  ln -s $(abspath $(SIGNOFF_DIR))/$$input $(POWER_CASE_DIR)/$$input; \
	done
	@rm $(POWER_CASE_DIR)/power/instances.tsv
	@grep -v '^#' $(POWER_CASE) > $(POWER_CASE_DIR)/power/instances.tsv
	@if $(PIN) python3 scripts/power_breakdown.py $(POWER_CASE_DIR) > $(POWER_CASE_DIR)/case.log 2>&1; then \
	  echo "FAIL power case: the script passed"; exit 1; \
	fi
	@grep -m1 '^FAIL power breakdown: .*instances.tsv line [0-9]* is not parsed' $(POWER_CASE_DIR)/case.log \
	  || { echo "FAIL power case: the script failed for another reason"; tail -5 $(POWER_CASE_DIR)/case.log; exit 1; }
	@echo "PASS power case: the script fails on the broken row"

.PHONY: power-record check-power-case

endif
