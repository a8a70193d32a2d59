################################################################################
# backend.mk : clock trees, routing, final layout, GDS and partition views
################################################################################

BACKEND_HOOKS  := tools/backend_hooks.tcl
BACKEND_VARS   := FLOW_BACKEND_HOOKS=$(BACKEND_HOOKS)
BACKEND_COMMON  = $(call FLOW_COMMON,$(1)) flow/lib/backend.tcl $(BACKEND_HOOKS)

# KLayout's Python module streams the GDS.
STREAM         := python3 flow/lib/stream.py
KLAYOUT_TECH   := $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS       := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
                  $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

LEFS_FINAL_tuple_engine   = $(LEFS_COMMON)
LEFS_FINAL_megaflow_cache = $(LEFS_COMMON) $(VIEWS)/tuple_engine.lef
GDS_tuple_engine          = $(CELL_GDS)
GDS_megaflow_cache        = $(BUILD)/tuple_engine/final.gds $(CELL_GDS)
STAGE_VIEWS_tuple_engine   :=
STAGE_VIEWS_megaflow_cache  = $(FINAL_VIEWS)
STAGE_VARS_tuple_engine   := $(BACKEND_VARS)
STAGE_VARS_megaflow_cache := $(BACKEND_VARS)
# The top's routed database takes the last fixes of a scripted stage; the
# partition is finished as routed.
FINAL_FROM_tuple_engine   := route
FINAL_FROM_megaflow_cache := fix

# ------------------------------------------------------------------------------
# Stages after placement
# ------------------------------------------------------------------------------
define backend_rules

$(BUILD)/$(1)/sig/cts.sig: FORCE $(BUILD)/$(1)/place.odb $(STAGE_VIEWS_$(1))
	@scripts/signature.sh $$@ "$(STAGE_CONFIG)" $(BUILD)/$(1)/place.odb $(STAGE_VIEWS_$(1)) \
	  flow/lib/clock_tree.tcl flow/$(1)/clock.tcl $(call BACKEND_COMMON,$(1))

$(BUILD)/$(1)/cts.odb: $(BUILD)/$(1)/sig/cts.sig
	$$(call layout,$(1),flow/lib/clock_tree.tcl,$(BUILD)/$(1)/logs/cts.log,$(STAGE_VARS_$(1)))

$(BUILD)/$(1)/sig/route.sig: FORCE $(BUILD)/$(1)/cts.odb
	@scripts/signature.sh $$@ "$(STAGE_CONFIG)" $(BUILD)/$(1)/cts.odb \
	  flow/lib/route.tcl $(call BACKEND_COMMON,$(1))

$(BUILD)/$(1)/route.odb: $(BUILD)/$(1)/sig/route.sig
	$$(call layout,$(1),flow/lib/route.tcl,$(BUILD)/$(1)/logs/route.log,$(STAGE_VARS_$(1)))

$(BUILD)/$(1)/sig/fix.sig: FORCE $(BUILD)/$(1)/route.odb
	@scripts/signature.sh $$@ "$(STAGE_CONFIG)" $(BUILD)/$(1)/route.odb \
	  flow/lib/fix.tcl $(call BACKEND_COMMON,$(1))

$(BUILD)/$(1)/fix.odb: $(BUILD)/$(1)/sig/fix.sig
	$$(call layout,$(1),flow/lib/fix.tcl,$(BUILD)/$(1)/logs/fix.log,$(STAGE_VARS_$(1)))
	@grep '^fix:' $(BUILD)/$(1)/logs/fix.log

$(BUILD)/$(1)/sig/final.sig: FORCE $(BUILD)/$(1)/$(FINAL_FROM_$(1)).odb
	@scripts/signature.sh $$@ "$(STAGE_CONFIG)" $(BUILD)/$(1)/$(FINAL_FROM_$(1)).odb \
	  flow/lib/finish.tcl $(call BACKEND_COMMON,$(1))

$(BUILD)/$(1)/final.def: $(BUILD)/$(1)/sig/final.sig
	$$(call layout,$(1),flow/lib/finish.tcl,$(BUILD)/$(1)/logs/final.log,$(STAGE_VARS_$(1)) FLOW_FINAL_FROM=$(FINAL_FROM_$(1)))

$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/final.def flow/lib/stream.py $(GDS_$(1))
	@echo "stream: $(1)"
	@$(PIN) $(STREAM) --tech $(KLAYOUT_TECH) --def $(BUILD)/$(1)/final.def --top $(1) \
	  --lef $(LEFS_FINAL_$(1)) --gds $(GDS_$(1)) --allow-empty 'fakeram.*' \
	  --out $$@ > $(BUILD)/$(1)/logs/stream.log 2>&1 || { tail -5 $(BUILD)/$(1)/logs/stream.log; exit 1; }
	@tail -1 $(BUILD)/$(1)/logs/stream.log

$(BUILD)/$(1)/final.png: $(BUILD)/$(1)/final.def flow/lib/image.tcl
	$$(call layout_image,$$(LEFS_FINAL_$(1)),$(BUILD)/$(1)/final.def,$$@,$$(IMAGE_WIDTH_$(1)),$$(IMAGE_DENSITY_$(1)))

cts-$(1): $(BUILD)/$(1)/cts.odb
route-$(1): $(BUILD)/$(1)/route.odb
final-image-$(1): $(BUILD)/$(1)/final.png
final-$(1): $(BUILD)/$(1)/final.gds

.PHONY: cts-$(1) route-$(1) final-$(1) final-image-$(1)
endef

$(foreach level,tuple_engine megaflow_cache,$(eval $(call backend_rules,$(level))))

# ------------------------------------------------------------------------------
# Views of the routed partition
# ------------------------------------------------------------------------------
# One corner a session, from the SDC without its driving cells, as for the
# views of the placed partition.
$(BUILD)/tuple_engine/sig/views.sig: FORCE $(BUILD)/tuple_engine/final.def
	@scripts/signature.sh $@ "$(STAGE_CONFIG)" $(BUILD)/tuple_engine/final.def \
	  flow/lib/views.tcl flow/lib/partition_lef.tcl $(call BACKEND_COMMON,tuple_engine)

$(FINAL_VIEWS) &: $(BUILD)/tuple_engine/sig/views.sig
	@mkdir -p $(VIEWS)
	@grep -v 'set_driving_cell' $(SDC_tuple_engine) > $(VIEWS)/views.sdc
	$(call layout,tuple_engine,flow/lib/views.tcl,$(VIEWS)/ss.log,FLOW_CORNER=SS FLOW_VIEW_SDC=$(VIEWS)/views.sdc)
	$(call layout,tuple_engine,flow/lib/views.tcl,$(VIEWS)/tt.log,FLOW_CORNER=TT FLOW_VIEW_SDC=$(VIEWS)/views.sdc)
	$(call layout,tuple_engine,flow/lib/views.tcl,$(VIEWS)/ff.log,FLOW_CORNER=FF FLOW_VIEW_SDC=$(VIEWS)/views.sdc)

views-tuple_engine: $(FINAL_VIEWS)

.PHONY: views-tuple_engine
