################################################################################
# eco.mk : layout change of the partition
################################################################################

# The patched sources and their synthesis
ifeq ($(filter eco/eco.mk,$(MAKEFILE_LIST)),)
include eco/eco.mk
endif

include tools/eco.mk

ECO_HOOKS     := tools/eco_hooks.tcl
ECO_TE        := $(BUILD)/tuple_engine_eco
ECO_TE_VIEWS  := $(ECO_TE)/views
ECO_TE_FINAL_VIEWS := $(ECO_TE_VIEWS)/tuple_engine.lef $(ECO_TE_VIEWS)/tuple_engine_ss.lib \
                      $(ECO_TE_VIEWS)/tuple_engine_tt.lib $(ECO_TE_VIEWS)/tuple_engine_ff.lib
ECO_COMMON     = $(call BACKEND_COMMON,$(1)) flow/$(1)/eco.tcl flow/$(1)/eco_setup.tcl \
                 flow/lib/eco_layout.tcl flow/lib/eco_scan.tcl $(ECO_HOOKS)

# ------------------------------------------------------------------------------
# Partition
# ------------------------------------------------------------------------------
# The change starts from the routed partition and its extracted wires. Its
# placement stage patches the netlist and places the new cells; its route
# stage routes them incrementally and repairs timing, and writes the route
# stage that the final stage of the flow then fills, checks and extracts as
# it does the frozen one.
ECO_TE_VARS := $(BACKEND_VARS) FLOW_BUILD=$(ECO_TE) FLOW_FROZEN=$(BUILD)/tuple_engine FLOW_ECO_HOOKS=$(ECO_HOOKS)

$(ECO_TE)/sig/eco.sig: FORCE $(ECO_TE)/synth/tuple_engine.v $(BUILD)/tuple_engine/route.odb $(BUILD)/tuple_engine/final.def
	@scripts/signature.sh $@ "$(STAGE_CONFIG)" $(ECO_TE)/synth/tuple_engine.v \
	  $(BUILD)/tuple_engine/route.odb $(BUILD)/tuple_engine/final.spef \
	  flow/lib/eco_netlist.tcl $(call ECO_COMMON,tuple_engine)

$(ECO_TE)/placed.odb: $(ECO_TE)/sig/eco.sig
	$(call layout,tuple_engine,flow/tuple_engine/eco.tcl,$(ECO_TE)/logs/eco.log,$(ECO_TE_VARS))
	@grep '^eco:' $(ECO_TE)/logs/eco.log

$(ECO_TE)/sig/eco_route.sig: FORCE $(ECO_TE)/placed.odb
	@scripts/signature.sh $@ "$(STAGE_CONFIG)" $(ECO_TE)/placed.odb $(ECO_TE)/reports/eco/touched_nets.txt \
	  $(ECO_TE)/reports/eco/placed_state.tcl $(BUILD)/tuple_engine/final.spef \
	  flow/tuple_engine/eco_route.tcl $(call ECO_COMMON,tuple_engine)

$(ECO_TE)/route.odb: $(ECO_TE)/sig/eco_route.sig
	$(call layout,tuple_engine,flow/tuple_engine/eco_route.tcl,$(ECO_TE)/logs/eco_route.log,$(ECO_TE_VARS))
	@grep '^eco:' $(ECO_TE)/logs/eco_route.log

$(ECO_TE)/sig/final.sig: FORCE $(ECO_TE)/route.odb
	@scripts/signature.sh $@ "$(STAGE_CONFIG)" $(ECO_TE)/route.odb \
	  flow/lib/finish.tcl $(call BACKEND_COMMON,tuple_engine)

$(ECO_TE)/final.def: $(ECO_TE)/sig/final.sig
	$(call layout,tuple_engine,flow/lib/finish.tcl,$(ECO_TE)/logs/final.log,$(ECO_TE_VARS))

$(ECO_TE)/final.gds: $(ECO_TE)/final.def flow/lib/stream.py $(GDS_tuple_engine)
	@echo "stream: tuple_engine_eco"
	@$(PIN) $(STREAM) --tech $(KLAYOUT_TECH) --def $(ECO_TE)/final.def --top tuple_engine \
	  --lef $(LEFS_FINAL_tuple_engine) --gds $(GDS_tuple_engine) --allow-empty 'fakeram.*' \
	  --out $@ > $(ECO_TE)/logs/stream.log 2>&1 || { tail -5 $(ECO_TE)/logs/stream.log; exit 1; }
	@tail -1 $(ECO_TE)/logs/stream.log

# Views one corner a session, as for the frozen partition
$(ECO_TE)/sig/views.sig: FORCE $(ECO_TE)/final.def
	@scripts/signature.sh $@ "$(STAGE_CONFIG)" $(ECO_TE)/final.def \
	  flow/lib/views.tcl flow/lib/partition_lef.tcl $(call BACKEND_COMMON,tuple_engine)

$(ECO_TE_FINAL_VIEWS) &: $(ECO_TE)/sig/views.sig
	@mkdir -p $(ECO_TE_VIEWS)
	@grep -v 'set_driving_cell' $(SDC_tuple_engine) > $(ECO_TE_VIEWS)/views.sdc
	$(call layout,tuple_engine,flow/lib/views.tcl,$(ECO_TE_VIEWS)/ss.log,$(ECO_TE_VARS) FLOW_CORNER=SS FLOW_VIEW_SDC=$(ECO_TE_VIEWS)/views.sdc)
	$(call layout,tuple_engine,flow/lib/views.tcl,$(ECO_TE_VIEWS)/tt.log,$(ECO_TE_VARS) FLOW_CORNER=TT FLOW_VIEW_SDC=$(ECO_TE_VIEWS)/views.sdc)
	$(call layout,tuple_engine,flow/lib/views.tcl,$(ECO_TE_VIEWS)/ff.log,$(ECO_TE_VARS) FLOW_CORNER=FF FLOW_VIEW_SDC=$(ECO_TE_VIEWS)/views.sdc)

# ------------------------------------------------------------------------------
# Outline and pins
# ------------------------------------------------------------------------------
# The die and every pin shape of the changed partition must equal the frozen
# ones, and the spoiled case, with one pin moved, must fail.
ECO_PINS := $(ECO_TE)/reports/eco/frozen_pins.txt

ECO_OUTLINE_CASE := tests/cases/eco_moved_pin.tcl

# $(1) mode, $(2) database, $(3) log file, $(4) further variables
eco_outline_vars = FLOW_BUILD=$(ECO_TE) ECO_OUTLINE_MODE=$(1) ECO_OUTLINE_DB=$(2) ECO_OUTLINE_FILE=$(ECO_PINS) $(4)
eco_outline      = $(call layout,tuple_engine,flow/lib/eco_outline.tcl,$(3),$(call eco_outline_vars,$(1),$(2),$(3),$(4)))

eco-outline-tuple_engine: $(ECO_TE)/final.def $(BUILD)/tuple_engine/final.def
	@mkdir -p $(dir $(ECO_PINS))
	$(call eco_outline,record,$(BUILD)/tuple_engine/final.odb,$(ECO_TE)/logs/outline_frozen.log)
	@grep '^outline check' $(ECO_TE)/logs/outline_frozen.log
	$(call eco_outline,compare,$(ECO_TE)/final.odb,$(ECO_TE)/logs/outline.log)
	@grep -E '^(fail|outline check)' $(ECO_TE)/logs/outline.log
	@grep -q '^outline check passed' $(ECO_TE)/logs/outline.log
	@echo "outline check, spoiled case: $(ECO_OUTLINE_CASE)"
	@if $(call layout_status,tuple_engine,flow/lib/eco_outline.tcl,$(ECO_TE)/logs/outline_case.log,$(call \
	  eco_outline_vars,compare,$(ECO_TE)/final.odb,,ECO_OUTLINE_EDIT=$(ECO_OUTLINE_CASE))); then \
	  echo "the spoiled case passed"; exit 1; fi
	@grep -E '^(fail|outline check)' $(ECO_TE)/logs/outline_case.log
	@grep -q '^outline check failed' $(ECO_TE)/logs/outline_case.log || { echo "the spoiled case did not run"; exit 1; }
	@! grep '^fail' $(ECO_TE)/logs/outline_case.log | grep -v 'slot_key\[0\]' || { echo "the spoiled case failed on other pins"; exit 1; }

# ------------------------------------------------------------------------------
# Route trials
# ------------------------------------------------------------------------------
# The route stage with the boxes and capacity cuts of one of the trials in
# flow/tuple_engine/eco_setup.tcl; it writes to trials/NAME alone.
ECO_TRIALS := incremental mouth mouth_cut wide_cut band band_cut south_half

$(addprefix eco-route-trial-,$(ECO_TRIALS)): eco-route-trial-%: $(ECO_TE)/placed.odb
	$(call layout,tuple_engine,flow/tuple_engine/eco_route.tcl,$(ECO_TE)/trials/$*.log,$(ECO_TE_VARS) ECO_TRIAL=$*)
	@cat $(ECO_TE)/trials/$*/figures.txt

.PHONY: $(addprefix eco-route-trial-,$(ECO_TRIALS))

eco-tuple_engine: $(ECO_TE)/final.gds
	@cat $(ECO_TE)/reports/eco/figures.txt

eco-views-tuple_engine: $(ECO_TE_FINAL_VIEWS)

.PHONY: eco-outline-tuple_engine eco-tuple_engine eco-views-tuple_engine

# ------------------------------------------------------------------------------
# Assembly
# ------------------------------------------------------------------------------
-include flow/eco_assembly.mk
