################################################################################
# handoff.mk : layout tool command line for the hand-off views
################################################################################

# A level's build folder is named after the level and its settings after the
# design, which differ for the ECO levels (tuple_engine_eco holds tuple_engine).
# $(1) level, $(2) design, $(3) corner, $(4) script, $(5) log file,
# $(6) further variables
define handoff_layout
	@echo "hand-off: $(1) $(3)"
	@mkdir -p $(dir $(5))
	@FLOW_DESIGN=$(2) FLOW_ROOT=$(CURDIR) FLOW_BUILD=$(BUILD)/$(1) FLOW_BUILD_ROOT=$(BUILD) \
	FLOW_SDC=constraints/$(2).func.sdc FLOW_THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	FLOW_SEED=$(SEED) FLOW_HOOKS=tools/layout_hooks.tcl FLOW_CORNER=$(3) $(6) \
	$(PIN) $(LAYOUT_TOOL) -no_splash -exit -threads $(THREADS) $(4) > $(5) 2>&1 \
	  || { grep -E 'ERROR|Error' $(5) | tail -30; exit 1; }
	@grep -E '^(handoff|abstract):' $(5)
endef
