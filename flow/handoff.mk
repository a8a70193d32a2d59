################################################################################
# handoff.mk : hand-off views of the partition and the assembly
################################################################################

ifndef HANDOFF_MK
HANDOFF_MK := 1

# Also runs on its own with 'make -f flow/handoff.mk', taking the flow from the Makefile
ifeq ($(filter Makefile,$(MAKEFILE_LIST)),)
include Makefile
endif

include tools/handoff.mk

HANDOFF         := $(BUILD)/handoff
HANDOFF_CORNERS := ss tt ff
HANDOFF_ECO     ?= 0
HANDOFF_LEVELS  := tuple_engine megaflow_cache \
                   $(if $(filter 1,$(HANDOFF_ECO)),tuple_engine_eco megaflow_cache_eco)

# ------------------------------------------------------------------------------
# Levels
# ------------------------------------------------------------------------------
# An ECO level holds the design of the frozen level it changes. An assembly
# is timed over the views of the partition level that it was built on.
handoff_design = $(patsubst %_eco,%,$(1))

HANDOFF_PARTITION_megaflow_cache     := tuple_engine
HANDOFF_PARTITION_megaflow_cache_eco := tuple_engine_eco

handoff_partition_libs = $(if $(HANDOFF_PARTITION_$(1)), \
                           $(foreach corner,$(2),$(BUILD)/$(HANDOFF_PARTITION_$(1))/views/tuple_engine_$(corner).lib))
handoff_macro_libs     = $(if $(HANDOFF_PARTITION_$(1)),$(call handoff_partition_libs,$(1),$(2)), \
                           $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram_256x64.lib)
handoff_abstract       = $(if $(HANDOFF_PARTITION_$(1)),assembly,partition)

# Settings of one session: $(1) level, $(2) corner
handoff_settings = HANDOFF_DIR=$(HANDOFF)/$(1) HANDOFF_VIEW_SDC=$(BUILD)/$(1)/handoff/views.sdc \
                   HANDOFF_ABSTRACT=$(call handoff_abstract,$(1)) \
                   HANDOFF_MACRO_LIBS="$(strip $(call handoff_macro_libs,$(1),$(2)))"

# ------------------------------------------------------------------------------
# Views of one level
# ------------------------------------------------------------------------------
handoff_session_views = $(addprefix $(HANDOFF)/$(1)/$(2),.lef $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib))
handoff_spef_views    = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(2)_$(corner).spef)
handoff_views         = $(addprefix $(HANDOFF)/$(1)/$(2),.gds .v .func.sdc .shift.sdc) \
                        $(call handoff_session_views,$(1),$(2)) $(call handoff_spef_views,$(1),$(2))

# $(1) level, $(2) design
define handoff_rules

# Layout copied as streamed, netlist and parasitics as the final stage wrote
# them. The kit has one set of extraction rules, so each corner's SPEF is the
# same extraction.
$(HANDOFF)/$(1)/$(2).gds: $(BUILD)/$(1)/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(2).v: $(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.v
	@mkdir -p $$(@D)
	cp $(BUILD)/$(1)/final.v $$@

$(call handoff_spef_views,$(1),$(2)) &: $(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.spef
	@mkdir -p $(HANDOFF)/$(1)
	for view in $(call handoff_spef_views,$(1),$(2)); do cp $(BUILD)/$(1)/final.spef $$$$view || exit 1; done

$(HANDOFF)/$(1)/$(2).%.sdc: constraints/$(2).%.sdc
	@mkdir -p $$(@D)
	cp $$< $$@

# Timing views and abstract, one corner a session, from the functional SDC
# without its driving cells, as for the partition's views of the flow.
$(BUILD)/$(1)/sig/handoff.sig: FORCE $(BUILD)/$(1)/final.def $(call handoff_partition_libs,$(1),$(HANDOFF_CORNERS))
	@scripts/signature.sh $$@ "$(STAGE_CONFIG)" $(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.spef \
	  $(call handoff_partition_libs,$(1),$(HANDOFF_CORNERS)) flow/lib/handoff.tcl flow/lib/partition_lef.tcl \
	  $(call FLOW_COMMON,$(2)) tools/handoff.mk

$(call handoff_session_views,$(1),$(2)) &: $(BUILD)/$(1)/sig/handoff.sig
	@mkdir -p $(HANDOFF)/$(1) $(BUILD)/$(1)/handoff
	@grep -v 'set_driving_cell' $(SDC_$(2)) > $(BUILD)/$(1)/handoff/views.sdc
	$$(call handoff_layout,$(1),$(2),SS,flow/lib/handoff.tcl,$(BUILD)/$(1)/handoff/ss.log,$(call handoff_settings,$(1),ss))
	$$(call handoff_layout,$(1),$(2),TT,flow/lib/handoff.tcl,$(BUILD)/$(1)/handoff/tt.log,$(call handoff_settings,$(1),tt))
	$$(call handoff_layout,$(1),$(2),FF,flow/lib/handoff.tcl,$(BUILD)/$(1)/handoff/ff.log,$(call handoff_settings,$(1),ff))

# Every view must be there and hold something, or the level fails.
handoff-$(1): $(call handoff_views,$(1),$(2))
	@status=0; \
	for view in $(call handoff_views,$(1),$(2)); do \
	  if [ ! -s $$$$view ]; then echo "fail: $$$$view is missing or empty"; status=1; fi; \
	done; \
	if [ $$$$status -ne 0 ]; then echo "FAIL hand-off $(1)"; exit 1; fi; \
	echo "PASS hand-off $(1): $(words $(call handoff_views,$(1),$(2))) views in $(HANDOFF)/$(1)"

.PHONY: handoff-$(1)
endef

$(foreach level,tuple_engine megaflow_cache tuple_engine_eco megaflow_cache_eco, \
  $(eval $(call handoff_rules,$(level),$(call handoff_design,$(level)))))

# ------------------------------------------------------------------------------
# All levels
# ------------------------------------------------------------------------------
# Every level is built and checked, and the target fails if any of them failed.
handoff:
	@status=0; \
	for level in $(HANDOFF_LEVELS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff-$$level || status=1; \
	done; \
	exit $$status

clean-handoff:
	rm -rf $(HANDOFF)

.PHONY: handoff clean-handoff

endif
