################################################################################
# scan_exceptions.mk : structural proof of the scan port multicycles
################################################################################

ifndef SCAN_EXCEPTIONS_MK
SCAN_EXCEPTIONS_MK := 1

# Also runs on its own with 'make -f scripts/scan_exceptions.mk', taking the flow from the Makefile
ifeq ($(filter Makefile,$(MAKEFILE_LIST)),)
include Makefile
endif

SCAN_EXCEPTIONS          = $(BUILD)/checks/scan_exceptions
SCAN_EXCEPTIONS_TOP      = $(BUILD)/megaflow_cache/final.v
SCAN_EXCEPTIONS_NETLISTS = $(SCAN_EXCEPTIONS_TOP) $(BUILD)/tuple_engine/final.v

# The routed netlists are written with the final layout and have no rule of
# their own here, so a level that was not routed stops the check.
# $(1) top netlist, $(2) log file
define scan_exceptions
	$(PIN) python3 scripts/check_scan_exceptions.py --netlist $(1) --netlist $(BUILD)/tuple_engine/final.v \
	  --top megaflow_cache $(addprefix --liberty ,$(LIBS_SS)) --sdc $(SDC_megaflow_cache) > $(2) 2>&1
endef

check-scan-exceptions: $(SCAN_EXCEPTIONS_NETLISTS)
	@echo "scan exceptions: routed netlists of both levels"
	@mkdir -p $(SCAN_EXCEPTIONS)
	@$(call scan_exceptions,$(SCAN_EXCEPTIONS_TOP),$(SCAN_EXCEPTIONS)/final.log); \
	status=$$?; grep -v '^note:' $(SCAN_EXCEPTIONS)/final.log; exit $$status

# Each spoiled top netlist from tests/cases must fail on its own property.
SCAN_SPOILS = inputs enables outputs

check-scan-exceptions-case: $(SCAN_EXCEPTIONS_NETLISTS)
	@echo "scan exceptions, spoiled top netlists: $(SCAN_SPOILS)"
	@mkdir -p $(SCAN_EXCEPTIONS)
	@for spoil in $(SCAN_SPOILS); do \
	  python3 tests/cases/scan_exceptions_spoiled.py $$spoil $(SCAN_EXCEPTIONS_TOP) $(SCAN_EXCEPTIONS)/$$spoil.v || exit 1; \
	  if $(call scan_exceptions,$(SCAN_EXCEPTIONS)/$$spoil.v,$(SCAN_EXCEPTIONS)/$$spoil.log); then \
	    echo "FAIL scan exceptions, spoiled $$spoil: the case passed"; exit 1; \
	  fi; \
	  grep -m1 "^fail scan_exceptions:$$spoil " $(SCAN_EXCEPTIONS)/$$spoil.log \
	    || { echo "FAIL scan exceptions, spoiled $$spoil: failed for another reason"; tail -5 $(SCAN_EXCEPTIONS)/$$spoil.log; exit 1; }; \
	  rm -f $(SCAN_EXCEPTIONS)/$$spoil.v; \
	done
	@echo "PASS scan exceptions, spoiled: the check fails on each case"

.PHONY: check-scan-exceptions check-scan-exceptions-case

endif
