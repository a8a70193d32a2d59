################################################################################
# eco_assembly.mk : routed top on the changed partition
################################################################################

ifndef ECO_ASSEMBLY_MK
ECO_ASSEMBLY_MK := 1

# Also runs on its own with 'make -f flow/eco_assembly.mk', taking the flow from the Makefile
ifeq ($(filter Makefile,$(MAKEFILE_LIST)),)
include Makefile
endif
ifeq ($(filter eco/eco.mk,$(MAKEFILE_LIST)),)
include eco/eco.mk
endif

# ------------------------------------------------------------------------------
# Levels and views
# ------------------------------------------------------------------------------
# ECO_PARTITION names the partition build whose views, layout and netlist
# the top takes. With the frozen partition's build there, the run must give
# the frozen top's timing.
ECO_TOP            ?= $(BUILD)/megaflow_cache_eco
ECO_PARTITION      ?= $(BUILD)/tuple_engine_eco
ECO_TOP_FROZEN     := $(BUILD)/megaflow_cache
ECO_PARTITION_VIEW_FILES = $(addprefix $(ECO_PARTITION)/views/tuple_engine, .lef _ss.lib _tt.lib _ff.lib)

# Partition files that make brings up to date first. A build folder that
# holds only the partition's final files and views sets it empty.
ECO_PARTITION_DEPS ?= $(ECO_PARTITION_VIEW_FILES) $(ECO_PARTITION)/final.gds

# The frozen pins as the partition's outline check recorded them, where it
# has run (make eco-outline-tuple_engine)
ECO_FROZEN_PINS ?= $(wildcard $(ECO_PARTITION)/reports/eco/frozen_pins.txt)

# The partition's final figures give its mean register insertion, from
# which the top's part of hold at its inputs counts.
ECO_PARTITION_FIGURES ?= $(ECO_PARTITION)/reports/final/figures.txt

# ECO_REPAIR=0 only reports the ends that miss, and fails on them.
ECO_REPAIR   ?= 1
ECO_TOP_VARS  = $(BACKEND_VARS) FLOW_BUILD=$(ECO_TOP) FLOW_FROZEN=$(ECO_TOP_FROZEN) \
                FLOW_FROZEN_VIEWS=$(VIEWS) FLOW_PARTITION_VIEWS=$(ECO_PARTITION)/views FLOW_ECO_REPAIR=$(ECO_REPAIR) \
                FLOW_FROZEN_PINS=$(ECO_FROZEN_PINS) FLOW_ECO_FROM=$(FINAL_FROM_megaflow_cache) \
                FLOW_PARTITION_FIGURES=$(ECO_PARTITION_FIGURES)

# ------------------------------------------------------------------------------
# Synthesis of the patched top
# ------------------------------------------------------------------------------
# Same script, recipe and partition timing as the frozen top, so that the
# netlist shows what the patched sources change at the top level.
ECO_TOP_RTL       = $(addprefix $(ECO_SOURCE)/,$(RTL_megaflow_cache))
ECO_TOP_BOX_LIBS ?= $(BOX_LIBS_megaflow_cache)

$(ECO_TOP)/sig/synth.sig: FORCE $(ECO_SOURCE)/applied.txt
	@scripts/signature.sh $@ "$(SYNTH_CONFIG)" tools/synth.tcl tools/tools.mk $(ECO_TOP_RTL) \
	  $(SDC_megaflow_cache) $(SYNTH_SDC_megaflow_cache) $(ECO_TOP_BOX_LIBS)

$(ECO_TOP)/synth/megaflow_cache.v: $(ECO_TOP)/sig/synth.sig
	$(call synthesize,megaflow_cache,$(ECO_TOP_RTL),$(SDC_megaflow_cache),$(BOX_megaflow_cache),$(ECO_TOP_BOX_LIBS),$(ECO_TOP)/synth,$(SYNTH_SDC_megaflow_cache))
	@if cmp -s $@ $(ECO_TOP_FROZEN)/synth/megaflow_cache.v; then \
	  echo "synthesis: same netlist as the frozen top"; \
	else \
	  echo "synthesis: the netlist differs from the frozen top"; \
	fi

eco-synth-megaflow_cache: $(ECO_TOP)/synth/megaflow_cache.v

# ------------------------------------------------------------------------------
# Routed top on the new views
# ------------------------------------------------------------------------------
# The routed top is read onto the new abstract and timed on its extracted
# wires at both corners. Only if an end misses is it repaired and routed
# again. The final stage of the flow then fills, checks and extracts it.
# The held nets are listed from the routed database in a session of its own.
# $(1) build folder
eco_held_nets = $(call layout,megaflow_cache,flow/megaflow_cache/eco.tcl,$(1)/logs/held.log,$(ECO_TOP_VARS) \
                  FLOW_BUILD=$(1) FLOW_ECO_HELD_OUT=$(1)/held_nets.txt)

$(ECO_TOP)/sig/eco.sig: FORCE $(ECO_PARTITION_DEPS)
	@scripts/signature.sh $@ "$(STAGE_CONFIG)" $(ECO_TOP_FROZEN)/$(FINAL_FROM_megaflow_cache).def \
	  $(ECO_TOP_FROZEN)/$(FINAL_FROM_megaflow_cache).odb \
	  $(FINAL_VIEWS) $(ECO_PARTITION_VIEW_FILES) $(ECO_PARTITION_FIGURES) flow/megaflow_cache/eco.tcl \
	  $(call BACKEND_COMMON,megaflow_cache)

$(ECO_TOP)/route.odb: $(ECO_TOP)/sig/eco.sig
	$(call eco_held_nets,$(ECO_TOP))
	$(call layout,megaflow_cache,flow/megaflow_cache/eco.tcl,$(ECO_TOP)/logs/eco.log,$(ECO_TOP_VARS) \
	  FLOW_ECO_HELD_NETS=$(ECO_TOP)/held_nets.txt)
	@grep -E '^(eco|fail):' $(ECO_TOP)/logs/eco.log

$(ECO_TOP)/sig/final.sig: FORCE $(ECO_TOP)/route.odb
	@scripts/signature.sh $@ "$(STAGE_CONFIG)" $(ECO_TOP)/route.odb $(ECO_PARTITION_VIEW_FILES) \
	  flow/lib/finish.tcl $(call BACKEND_COMMON,megaflow_cache)

$(ECO_TOP)/final.def: $(ECO_TOP)/sig/final.sig
	$(call layout,megaflow_cache,flow/lib/finish.tcl,$(ECO_TOP)/logs/final.log,$(ECO_TOP_VARS))

# Streamed as the frozen top is, with the changed partition's layout
ECO_TOP_LEFS = $(LEFS_COMMON) $(ECO_PARTITION)/views/tuple_engine.lef
ECO_TOP_GDS  = $(ECO_PARTITION)/final.gds $(CELL_GDS)

$(ECO_TOP)/final.gds: $(ECO_TOP)/final.def flow/lib/stream.py $(ECO_PARTITION_DEPS)
	@echo "stream: megaflow_cache_eco"
	@$(PIN) $(STREAM) --tech $(KLAYOUT_TECH) --def $(ECO_TOP)/final.def --top megaflow_cache \
	  --lef $(ECO_TOP_LEFS) --gds $(ECO_TOP_GDS) --allow-empty 'fakeram.*' \
	  --out $@ > $(ECO_TOP)/logs/stream.log 2>&1 || { tail -5 $(ECO_TOP)/logs/stream.log; exit 1; }
	@tail -1 $(ECO_TOP)/logs/stream.log

eco-megaflow_cache: $(ECO_TOP)/final.gds
	@cat $(ECO_TOP)/reports/eco/figures.txt

# ------------------------------------------------------------------------------
# Spoiled cases
# ------------------------------------------------------------------------------
# A new abstract with one pin moved must stop the change before it reads the
# layout, and with repair off, a hold miss must stop it after the first
# timing. Both run on the frozen partition's views, whose figures are known.
ECO_PIN_CASE    := tests/cases/eco_assembly_moved_pin.tcl
ECO_TIMING_CASE := tests/cases/eco_assembly_hold_miss.tcl
ECO_CASE_DIR     = $(ECO_TOP)/cases

eco-assembly-case:
	@echo "partition pins, spoiled case: $(ECO_PIN_CASE)"
	@if $(MAKE) --no-print-directory -f flow/eco_assembly.mk eco-assembly-case-pins > /dev/null 2>&1; then \
	  echo "the spoiled case passed"; exit 1; fi
	@grep -E '^(fail|eco):' $(ECO_CASE_DIR)/pins.log
	@grep -q '^eco: partition pin check failed on 1 of ' $(ECO_CASE_DIR)/pins.log \
	  || { echo "the spoiled case failed for another reason"; exit 1; }
	@grep -q '^fail: pin lookup_hit has lost its shape' $(ECO_CASE_DIR)/pins.log \
	  || { echo "the spoiled case failed on another pin"; exit 1; }
	@echo "timing with repair off, spoiled case: $(ECO_TIMING_CASE)"
	@if $(MAKE) --no-print-directory -f flow/eco_assembly.mk eco-assembly-case-timing > /dev/null 2>&1; then \
	  echo "the spoiled case passed"; exit 1; fi
	@grep -E '^eco:' $(ECO_CASE_DIR)/timing/logs/eco.log
	@grep -q '^eco: misses on the new views: .*hold fast -' $(ECO_CASE_DIR)/timing/logs/eco.log \
	  || { echo "the spoiled case failed for another reason"; exit 1; }
	@grep -q 'repair is off' $(ECO_CASE_DIR)/timing/logs/eco.log \
	  || { echo "the spoiled case did not stop on the miss"; exit 1; }

eco-assembly-case-pins:
	$(call layout,megaflow_cache,flow/megaflow_cache/eco.tcl,$(ECO_CASE_DIR)/pins.log,$(ECO_TOP_VARS) \
	  FLOW_BUILD=$(ECO_CASE_DIR)/pins FLOW_PARTITION_VIEWS=$(VIEWS) FLOW_ECO_PIN_CASE=$(ECO_PIN_CASE))

eco-assembly-case-timing:
	$(call eco_held_nets,$(ECO_CASE_DIR)/timing)
	$(call layout,megaflow_cache,flow/megaflow_cache/eco.tcl,$(ECO_CASE_DIR)/timing/logs/eco.log,$(ECO_TOP_VARS) \
	  FLOW_BUILD=$(ECO_CASE_DIR)/timing FLOW_PARTITION_VIEWS=$(VIEWS) FLOW_ECO_HELD_NETS=$(ECO_CASE_DIR)/timing/held_nets.txt \
	  FLOW_PARTITION_FIGURES=$(BUILD)/tuple_engine/reports/final/figures.txt \
	  FLOW_ECO_REPAIR=0 FLOW_ECO_TIMING_CASE=$(ECO_TIMING_CASE))

# ------------------------------------------------------------------------------
# Flat timing
# ------------------------------------------------------------------------------
# Both changed levels, timed flat against the changed partition's port budgets
ECO_FLAT_BUDGETS ?= signoff/tuple_engine_eco.toml

eco-flat-timing: $(ECO_TOP)/final.def
	@$(MAKE) --no-print-directory -f Makefile flat-timing FLAT_DIR=$(ECO_TOP)/flat_timing$(if $(filter 1,$(FLAT_EVERY_PIN)),_pins) \
	  FLAT_TOP_NETLIST=$(ECO_TOP)/final.v FLAT_TOP_SPEF=$(ECO_TOP)/final.spef \
	  FLAT_PARTITION_NETLIST=$(ECO_PARTITION)/final.v FLAT_PARTITION_SPEF=$(ECO_PARTITION)/final.spef \
	  FLAT_BUDGETS=$(ECO_FLAT_BUDGETS) FLAT_EVERY_PIN=$(FLAT_EVERY_PIN)

# The same with every pin judged on its own path, a step of make signoff
eco-flat-timing-pins:
	@$(MAKE) --no-print-directory -f flow/eco_assembly.mk eco-flat-timing FLAT_EVERY_PIN=1

.PHONY: eco-synth-megaflow_cache eco-megaflow_cache eco-assembly-case eco-assembly-case-pins \
        eco-assembly-case-timing eco-flat-timing eco-flat-timing-pins

endif
