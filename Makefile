################################################################################
# Makefile : synthesis, floorplan and placement of both levels
################################################################################

BUILD        ?= build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
THREADS      ?= 4
CPUS         ?= 0-3
SEED         ?= 1

# Layout and synthesis results follow the thread count, so every stage runs
# with this many whatever THREADS says, and CPUS only picks the cores.
STAGE_THREADS := 8

include tools/tools.mk

all: place-tuple_engine place-megaflow_cache

.PHONY: all FORCE
.DELETE_ON_ERROR:

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------
RTL_COMMON := $(addprefix rtl/common/, mfc_pkg.sv mfc_hash_pkg.sv sync_cell.sv reset_sync.sv \
                clock_gate.sv sram_256x128.sv sram_256x64.sv ring_node.sv)

RTL_tuple_engine   := $(RTL_COMMON) $(sort $(wildcard rtl/tuple_engine/*.sv))
RTL_megaflow_cache := $(RTL_tuple_engine) $(sort $(wildcard rtl/megaflow_cache/*.sv))

SDC_tuple_engine         := constraints/tuple_engine.func.sdc
SDC_megaflow_cache       := constraints/megaflow_cache.func.sdc

# The top takes the partition as a hardened macro. Synthesis needs only its
# timing, from the placed partition. Layout takes the views of the routed
# partition from the floorplan on, since the abstract holds the partition's
# own wires along its pin edges, and a database keeps the abstract that its
# floorplan read (two LVS shorts in run top-route-01, seven in top-route-04).
ABSTRACT           := $(BUILD)/tuple_engine/abstract
ABSTRACT_VIEWS     := $(ABSTRACT)/tuple_engine.lef $(ABSTRACT)/tuple_engine_ss.lib \
                      $(ABSTRACT)/tuple_engine_tt.lib $(ABSTRACT)/tuple_engine_ff.lib
VIEWS              := $(BUILD)/tuple_engine/views
FINAL_VIEWS        := $(VIEWS)/tuple_engine.lef $(VIEWS)/tuple_engine_ss.lib \
                      $(VIEWS)/tuple_engine_tt.lib $(VIEWS)/tuple_engine_ff.lib
BOX_tuple_engine   :=
BOX_megaflow_cache := tuple_engine
BOX_LIBS_tuple_engine   :=
BOX_LIBS_megaflow_cache := $(ABSTRACT)/tuple_engine_ss.lib
VIEWS_tuple_engine      :=
VIEWS_megaflow_cache    := $(FINAL_VIEWS)

FLOW_COMMON  = flow/lib/common.tcl flow/$(1)/setup.tcl tools/layout_hooks.tcl tools/tools.mk $(SDC_$(1))
SYNTH_CONFIG = PLATFORM_DIR=$(PLATFORM_DIR) STAGE_THREADS=$(STAGE_THREADS)
STAGE_CONFIG = PLATFORM_DIR=$(PLATFORM_DIR) SEED=$(SEED) STAGE_THREADS=$(STAGE_THREADS)

# ------------------------------------------------------------------------------
# Stages of one level
# ------------------------------------------------------------------------------
# Each stage depends on a signature of its inputs, which changes only with
# their content. A stage starts from the database of the stage before it.
define level_rules

$(BUILD)/$(1)/sig/synth.sig: FORCE $(BOX_LIBS_$(1))
	@scripts/signature.sh $$@ "$(SYNTH_CONFIG)" tools/synth.tcl tools/tools.mk $(RTL_$(1)) $(SDC_$(1)) $(SYNTH_SDC_$(1)) $(BOX_LIBS_$(1))

$(BUILD)/$(1)/synth/$(1).v: $(BUILD)/$(1)/sig/synth.sig
	$$(call synthesize,$(1),$(RTL_$(1)),$(SDC_$(1)),$(BOX_$(1)),$(BOX_LIBS_$(1)),$(BUILD)/$(1)/synth,$(SYNTH_SDC_$(1)))

$(BUILD)/$(1)/sig/floorplan.sig: FORCE $(BUILD)/$(1)/synth/$(1).v $(VIEWS_$(1))
	@scripts/signature.sh $$@ "$(STAGE_CONFIG)" $(BUILD)/$(1)/synth/$(1).v $(VIEWS_$(1)) \
	  flow/lib/floorplan.tcl flow/$(1)/floorplan.tcl $(call FLOW_COMMON,$(1))

$(BUILD)/$(1)/floorplan.odb: $(BUILD)/$(1)/sig/floorplan.sig
	$$(call layout,$(1),flow/lib/floorplan.tcl,$(BUILD)/$(1)/logs/floorplan.log)

$(BUILD)/$(1)/sig/scan.sig: FORCE $(BUILD)/$(1)/floorplan.odb
	@scripts/signature.sh $$@ "$(STAGE_CONFIG)" $(BUILD)/$(1)/floorplan.odb \
	  flow/lib/scan_swap.tcl $(call FLOW_COMMON,$(1))

$(BUILD)/$(1)/scan.odb: $(BUILD)/$(1)/sig/scan.sig
	$$(call layout,$(1),flow/lib/scan_swap.tcl,$(BUILD)/$(1)/logs/scan.log)

$(BUILD)/$(1)/sig/gplace.sig: FORCE $(BUILD)/$(1)/scan.odb
	@scripts/signature.sh $$@ "$(STAGE_CONFIG)" $(BUILD)/$(1)/scan.odb \
	  flow/lib/global_place.tcl $(call FLOW_COMMON,$(1))

$(BUILD)/$(1)/gplace.odb: $(BUILD)/$(1)/sig/gplace.sig
	$$(call layout,$(1),flow/lib/global_place.tcl,$(BUILD)/$(1)/logs/gplace.log)

$(BUILD)/$(1)/sig/stitch.sig: FORCE $(BUILD)/$(1)/gplace.odb
	@scripts/signature.sh $$@ "$(STAGE_CONFIG)" $(BUILD)/$(1)/gplace.odb \
	  flow/lib/scan_stitch.tcl $(call FLOW_COMMON,$(1))

$(BUILD)/$(1)/stitch.odb: $(BUILD)/$(1)/sig/stitch.sig
	$$(call layout,$(1),flow/lib/scan_stitch.tcl,$(BUILD)/$(1)/logs/stitch.log)

$(BUILD)/$(1)/sig/place.sig: FORCE $(BUILD)/$(1)/stitch.odb
	@scripts/signature.sh $$@ "$(STAGE_CONFIG)" $(BUILD)/$(1)/stitch.odb \
	  flow/lib/place.tcl $(call FLOW_COMMON,$(1))

$(BUILD)/$(1)/place.odb: $(BUILD)/$(1)/sig/place.sig
	$$(call layout,$(1),flow/lib/place.tcl,$(BUILD)/$(1)/logs/place.log)

$(BUILD)/$(1)/sig/report.sig: FORCE $(BUILD)/$(1)/place.odb
	@scripts/signature.sh $$@ "$(STAGE_CONFIG)" $(BUILD)/$(1)/place.odb \
	  flow/lib/report.tcl $(call FLOW_COMMON,$(1))

$(BUILD)/$(1)/reports/place/figures.txt: $(BUILD)/$(1)/sig/report.sig
	$$(call layout,$(1),flow/lib/report.tcl,$(BUILD)/$(1)/logs/report.log)

$(BUILD)/$(1)/place.png: $(BUILD)/$(1)/reports/place/figures.txt flow/lib/image.tcl
	$$(call layout_image,$$(LEFS_$(1)),$(BUILD)/$(1)/place.def,$$@,$$(IMAGE_WIDTH_$(1)),$$(IMAGE_DENSITY_$(1)))

synth-$(1): $(BUILD)/$(1)/synth/$(1).v
floorplan-$(1): $(BUILD)/$(1)/floorplan.odb
place-$(1): $(BUILD)/$(1)/reports/place/figures.txt
image-$(1): $(BUILD)/$(1)/place.png

.PHONY: synth-$(1) floorplan-$(1) place-$(1) image-$(1)
endef

$(foreach level,tuple_engine megaflow_cache,$(eval $(call level_rules,$(level))))

# ------------------------------------------------------------------------------
# Partition views for the top
# ------------------------------------------------------------------------------
# Written from the placed partition, one corner a session, from an SDC without
# its driving cells, which would else be counted into every arc.
$(BUILD)/tuple_engine/sig/abstract.sig: FORCE $(BUILD)/tuple_engine/place.odb
	@scripts/signature.sh $@ "$(STAGE_CONFIG)" $(BUILD)/tuple_engine/place.odb \
	  flow/lib/abstract.tcl flow/lib/partition_lef.tcl $(call FLOW_COMMON,tuple_engine)

$(ABSTRACT_VIEWS) &: $(BUILD)/tuple_engine/sig/abstract.sig
	mkdir -p $(ABSTRACT)
	grep -v 'set_driving_cell' $(SDC_tuple_engine) > $(ABSTRACT)/views.sdc
	$(call layout,tuple_engine,flow/lib/abstract.tcl,$(ABSTRACT)/ss.log,FLOW_CORNER=SS FLOW_VIEW_SDC=$(ABSTRACT)/views.sdc)
	$(call layout,tuple_engine,flow/lib/abstract.tcl,$(ABSTRACT)/tt.log,FLOW_CORNER=TT FLOW_VIEW_SDC=$(ABSTRACT)/views.sdc)
	$(call layout,tuple_engine,flow/lib/abstract.tcl,$(ABSTRACT)/ff.log,FLOW_CORNER=FF FLOW_VIEW_SDC=$(ABSTRACT)/views.sdc)

abstract-tuple_engine: $(ABSTRACT_VIEWS)
.PHONY: abstract-tuple_engine

# ------------------------------------------------------------------------------
# Libraries and pictures
# ------------------------------------------------------------------------------
LIB_DIR            := $(PLATFORM_DIR)/lib/NLDM
LIBS_SS            := $(foreach vt,LVT SLVT,$(addprefix $(LIB_DIR)/asap7sc7p5t_, \
                        SEQ_$(vt)_SS_nldm_220123.lib INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                        SIMPLE_$(vt)_SS_nldm_211120.lib.gz AO_$(vt)_SS_nldm_211120.lib.gz \
                        OA_$(vt)_SS_nldm_211120.lib.gz)) \
                      $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram_256x64.lib

LEFS_COMMON        := $(addprefix $(PLATFORM_DIR)/lef/, asap7_tech_1x_201209.lef \
                        asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
                        fakeram_256x128.lef fakeram_256x64.lef)
IMAGE_WIDTH_tuple_engine   := 1200
IMAGE_WIDTH_megaflow_cache := 2500
IMAGE_DENSITY_tuple_engine   := 0
IMAGE_DENSITY_megaflow_cache := 1
LEFS_tuple_engine   = $(LEFS_COMMON)
LEFS_megaflow_cache = $(LEFS_COMMON) $(VIEWS)/tuple_engine.lef

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
flow-ci: $(BUILD)/tuple_engine/reports/place/figures.txt
	$(call layout,tuple_engine,flow/lib/check.tcl,$(BUILD)/tuple_engine/logs/check.log)

check-floorplan: $(BUILD)/tuple_engine/reports/place/figures.txt
	$(call check_floorplan,tuple_engine,floorplan,$(BUILD)/tuple_engine/scan.def,$(BUILD)/tuple_engine/logs/check_floorplan.log)
	$(call check_floorplan,tuple_engine,place,$(BUILD)/tuple_engine/place.def,$(BUILD)/tuple_engine/logs/check_place.log)
	$(call check_floorplan_case,tuple_engine,place,$(BUILD)/tuple_engine/place.def,$(BUILD)/tuple_engine/logs/check_case.log,tests/cases/floorplan_bad_partition.tcl)

check-floorplan-megaflow_cache: $(BUILD)/megaflow_cache/reports/place/figures.txt
	$(call check_floorplan,megaflow_cache,floorplan,$(BUILD)/megaflow_cache/scan.def,$(BUILD)/megaflow_cache/logs/check_floorplan.log)
	$(call check_floorplan,megaflow_cache,place,$(BUILD)/megaflow_cache/place.def,$(BUILD)/megaflow_cache/logs/check_place.log)
	$(call check_floorplan_case,megaflow_cache,place,$(BUILD)/megaflow_cache/place.def,$(BUILD)/megaflow_cache/logs/check_case.log,tests/cases/floorplan_stray_cell.tcl)

EQUIV := $(BUILD)/tuple_engine/equivalence

equivalence-ci: $(BUILD)/tuple_engine/place.odb
	@rm -rf $(EQUIV) && mkdir -p $(EQUIV)/inputs
	$(call layout,tuple_engine,flow/lib/netlist.tcl,$(EQUIV)/netlist.log,FLOW_NETLIST_OUT=$(EQUIV)/inputs/netlist.v)
	@cp -r $(BUILD)/tuple_engine/synth/stages $(EQUIV)/inputs/stages
	$(call equivalence_check,tuple_engine,$(RTL_tuple_engine),$(LIBS_SS),$(EQUIV))

.PHONY: flow-ci check-floorplan check-floorplan-megaflow_cache equivalence-ci

# ------------------------------------------------------------------------------
# Testbench runs
# ------------------------------------------------------------------------------
BENCH_DESIGN := designs/megaflow_cache.json
BENCH_DIR    := $(BUILD)/bench
BENCH_RUNS   ?= $(shell python3 scripts/bench_files.py $(BENCH_DESIGN) plusargs)

bench:
	@mkdir -p $(BENCH_DIR)
	@python3 scripts/bench_files.py $(BENCH_DESIGN) files > $(BENCH_DIR)/files.f
	@test -n "$(BENCH_RUNS)"
	@top=$$(python3 scripts/bench_files.py $(BENCH_DESIGN) top) && \
	for plusarg in $(BENCH_RUNS); do \
	  name=$${plusarg#+test=}; \
	  echo "bench: $$name"; \
	  $(call simulate,$(BENCH_DIR)/files.f,$$top,$$plusarg,$(SEED),$(BENCH_DIR)/$$name.log) || exit 1; \
	done

.PHONY: bench

# ------------------------------------------------------------------------------
# Clock trees, routing, GDS and partition views
# ------------------------------------------------------------------------------
include flow/backend.mk

# ------------------------------------------------------------------------------
# Protocol models
# ------------------------------------------------------------------------------
-include model/murphi/model.mk

# ------------------------------------------------------------------------------
# Own checks: scan shift, reset in four states, threshold share
# ------------------------------------------------------------------------------
include tools/checks.mk
include scripts/scan_exceptions.mk

# ------------------------------------------------------------------------------
# Flat timing across both levels
# ------------------------------------------------------------------------------
include tools/flat_timing.mk

# ------------------------------------------------------------------------------
# Clock insertion and skew across both levels
# ------------------------------------------------------------------------------
include tools/clock_levels.mk

# ------------------------------------------------------------------------------
# Flow and sign-off hold at the worst ends of each level
# ------------------------------------------------------------------------------
include tools/hold_ends.mk

# ------------------------------------------------------------------------------
# Power by class, unit and clock gate, from a sign-off run
# ------------------------------------------------------------------------------
include scripts/power.mk

# ------------------------------------------------------------------------------
# Hand-off views and the late change
# ------------------------------------------------------------------------------
include flow/handoff.mk
include eco/eco.mk
include flow/eco.mk

# ------------------------------------------------------------------------------
# Sign-off of every level
# ------------------------------------------------------------------------------
# Outside CI. Each level is built to GDS, then judged whole, one at a time; the
# own checks follow, then the late change's levels on the frozen ones, whose
# assembly's flat timing is judged on every pin as well. Every step runs, and
# make fails if any of them failed.
SIGNOFF_JOBS ?= $(THREADS)
# SIGNOFF_FLAGS=--release applies the release bars to every level.
SIGNOFF_FLAGS ?=

signoff:
	@status=0; \
	$(MAKE) final-tuple_engine views-tuple_engine || status=1; \
	signoff run signoff/tuple_engine.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) final-megaflow_cache || status=1; \
	signoff run signoff/megaflow_cache.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) check-floorplan-megaflow_cache || status=1; \
	$(MAKE) checks || status=1; \
	$(MAKE) flat-timing flat-timing-case || status=1; \
	$(MAKE) clock-levels || status=1; \
	$(MAKE) hold-ends hold-ends-case || status=1; \
	$(MAKE) eco-hash-check eco-cases-check || status=1; \
	$(MAKE) eco-tuple_engine eco-views-tuple_engine eco-outline-tuple_engine || status=1; \
	signoff run signoff/tuple_engine_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) eco-synth-megaflow_cache eco-megaflow_cache || status=1; \
	signoff run signoff/megaflow_cache_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) eco-flat-timing eco-flat-timing-pins || status=1; \
	exit $$status

.PHONY: signoff

# ------------------------------------------------------------------------------
# Clean
# ------------------------------------------------------------------------------
clean:
	rm -rf $(BUILD)/tuple_engine $(BUILD)/megaflow_cache $(BUILD)/tuple_engine_eco $(BUILD)/megaflow_cache_eco \
	  $(BUILD)/eco $(BUILD)/bench $(BUILD)/model $(BUILD)/checks

.PHONY: clean
