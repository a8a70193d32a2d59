################################################################################
# eco.mk : layout tool command line of the change's own checks
################################################################################

# A layout script whose exit status the recipe judges itself, as a spoiled
# case of a check must fail.
# $(1) block, $(2) stage script, $(3) log file, $(4) further variables
define layout_status
FLOW_DESIGN=$(1) FLOW_ROOT=$(CURDIR) FLOW_BUILD=$(BUILD)/$(1) FLOW_BUILD_ROOT=$(BUILD) \
	FLOW_SDC=$(SDC_$(1)) FLOW_THREADS=$(STAGE_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) $(4) \
	FLOW_SEED=$(SEED) FLOW_HOOKS=tools/layout_hooks.tcl \
	$(PIN) $(LAYOUT_TOOL) -no_splash -exit -threads $(STAGE_THREADS) $(2) > $(3) 2>&1
endef
