################################################################################
# tools.mk : command lines of the synthesis, layout and check tools
################################################################################

# ------------------------------------------------------------------------------
# Tools
# ------------------------------------------------------------------------------
SYNTH_TOOL   := gatesyn
LAYOUT_TOOL  := laypnr
SIM_TOOL     := poppy
EQUIV_TOOL   := eqcheck
VIEW_TOOL    := openroad

# Every run is pinned to its own cores, with as many threads.
PIN          = taskset -c $(CPUS)
comma       := ,

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
# $(1) block, $(2) RTL files, $(3) SDC, $(4) black boxes, $(5) their Liberty,
# $(6) output folder, $(7) SDC for synthesis alone
define synthesize
	@echo "synthesis: $(1)"
	@rm -rf $(6) && mkdir -p $(6)
	@SYNTH_TOP=$(1) SYNTH_RTL="$(2)" SYNTH_SDC=$(3) SYNTH_BLACKBOX="$(4)" \
	SYNTH_BOX_LIBS="$(5)" SYNTH_OUT=$(6) SYNTH_THREADS=$(STAGE_THREADS) SYNTH_EXTRA_SDC="$(7)" \
	PLATFORM_DIR=$(PLATFORM_DIR) \
	$(PIN) $(SYNTH_TOOL) tools/synth.tcl > $(6)/synth.log 2>&1 \
	  || { tail -30 $(6)/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack)' $(6)/results.rpt
endef

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------
# $(1) block, $(2) stage script, $(3) log file, $(4) further variables
define layout
	@echo "layout: $(1) $(notdir $(2)) $(4)"
	@mkdir -p $(dir $(3))
	@FLOW_DESIGN=$(1) FLOW_ROOT=$(CURDIR) FLOW_BUILD=$(BUILD)/$(1) FLOW_BUILD_ROOT=$(BUILD) \
	FLOW_SDC=$(SDC_$(1)) FLOW_THREADS=$(STAGE_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) $(4) \
	FLOW_SEED=$(SEED) FLOW_HOOKS=tools/layout_hooks.tcl \
	$(PIN) $(LAYOUT_TOOL) -no_splash -exit -threads $(STAGE_THREADS) $(2) > $(3) 2>&1 \
	  || { grep -E 'ERROR|Error|check failed' $(3) | tail -30; exit 1; }
	@grep -E '^(floorplan|scan|figure|checks|abstract):' $(3) || true
endef

# ------------------------------------------------------------------------------
# Layout picture
# ------------------------------------------------------------------------------
# $(1) LEF files, $(2) DEF, $(3) PNG, $(4) width in pixels, $(5) 1 for the density overlay
define layout_image
	@echo "picture: $(3)"
	@IMAGE_LEFS="$(1)" IMAGE_DEF=$(2) IMAGE_PNG=$(3) IMAGE_WIDTH=$(4) IMAGE_DENSITY=$(5) PLATFORM_DIR=$(PLATFORM_DIR) \
	QT_QPA_PLATFORM=offscreen $(PIN) $(VIEW_TOOL) -no_splash -exit flow/lib/image.tcl \
	  > $(basename $(3))_image.log 2>&1 || { tail -20 $(basename $(3))_image.log; exit 1; }
	@test -s $(3)
endef

# ------------------------------------------------------------------------------
# Floorplan check
# ------------------------------------------------------------------------------
# $(1) level, $(2) stage (floorplan or place), $(3) DEF, $(4) log file,
# $(5) further variables
define run_floorplan_check
	FLOW_DESIGN=$(1) FLOW_ROOT=$(CURDIR) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_BUILD_ROOT=$(BUILD) \
	CHECK_STAGE=$(2) CHECK_DEF=$(3) $(5) \
	$(PIN) $(VIEW_TOOL) -no_splash -exit scripts/check_floorplan.tcl > $(4) 2>&1
endef

define check_floorplan
	@echo "floorplan check: $(1) $(2) $(3)"
	@mkdir -p $(dir $(4))
	@$(call run_floorplan_check,$(1),$(2),$(3),$(4),$(5)); status=$$?; \
	grep -E '^(fail|floorplan check)' $(4); \
	if [ $$status -ne 0 ] || ! grep -q '^floorplan check passed' $(4); then tail -3 $(4); exit 1; fi
endef

# The case must fail, on the items its note names.
define check_floorplan_case
	@echo "floorplan check, spoiled case: $(1) $(5)"
	@mkdir -p $(dir $(4))
	@$(call run_floorplan_check,$(1),$(2),$(3),$(4),CHECK_EDIT=$(5)); status=$$?; \
	grep -E '^(fail|floorplan check)' $(4); \
	if [ $$status -eq 0 ] || ! grep -q '^floorplan check failed' $(4); then echo "the spoiled case passed"; exit 1; fi
endef

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------
# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real folder with its inputs one folder below. The scan outputs
# are taken off both sides, scan_en is held low, and with two clocks the
# pulse rule is off (crossings stay unchecked here).
# $(1) top, $(2) RTL files, $(3) Liberty files, $(4) check folder
define equivalence_check
	@echo "equivalence: $(1)"
	@$(PIN) $(SYNTH_TOOL) ref --top $(1) $(foreach lib,$(3),--lib $(lib)) --remove-port scan_out \
	  --findings $(4)/inputs/reference.findings -o $(4)/inputs/reference.v $(2) > $(4)/reference.log 2>&1 \
	  || { tail -20 $(4)/reference.log; exit 1; }
	@{ echo "input_paths:"; \
	   echo "  - ['inputs/reference.v', 'inputs/reference.v.boxes']"; \
	   echo "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']"; \
	   echo "verilog_design1_top: '$(1)'"; \
	   echo "verilog_design2_top: '$(1)'"; \
	   echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(3),'$(lib)'))]"; \
	   echo "mode: replace"; \
	   echo "golden_x: free"; \
	   echo "coarse_cells: true"; \
	   echo "clock: ['clk', 'ring_clk']"; \
	   echo "control_rule: off"; \
	   echo "constants: {scan_en: 0}"; \
	   echo "hints: ['inputs/stages']"; \
	   echo "threads: $(THREADS)"; \
	   echo "budget_wall_s: 1800"; \
	   echo "report_json: 'report.json'"; } > $(4)/job.yaml
	@cd $$(realpath $(4)) && $(PIN) $(EQUIV_TOOL) --config job.yaml > check.log 2>&1; \
	status=$$?; grep -E 'Verdict' $(4)/check.log | cut -c1-200; exit $$status
endef

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------
# $(1) file list, $(2) bench top, $(3) plusarg, $(4) seed, $(5) log file
define simulate
$(PIN) $(SIM_TOOL) sim -f $(1) --top $(2) --seed $(4) --threads $(THREADS) $(3) > $(5) 2>&1 \
	  || { tail -20 $(5); exit 1; }
endef
