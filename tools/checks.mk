################################################################################
# checks.mk : scan shift, reset X and SLVT checks
################################################################################

ifndef CHECKS_MK
CHECKS_MK := 1

# Also runs on its own with 'make -f tools/checks.mk', taking the flow from the Makefile
ifeq ($(filter Makefile,$(MAKEFILE_LIST)),)
include Makefile
endif

CHECKS       = $(BUILD)/checks
CELL_MODELS  = $(CHECKS)/cell_models.v
MACRO_MODELS = $(PLATFORM_DIR)/verilog/fakeram_256x128.v $(PLATFORM_DIR)/verilog/fakeram_256x64.v

# ------------------------------------------------------------------------------
# Simulation from an unknown start
# ------------------------------------------------------------------------------
# Netlists run on the kit's cell models without their timing, four-state and
# with no random start. A failed run leaves its verdict to the script that
# reads the log.
# $(1) files, $(2) bench top, $(3) options and plusargs, $(4) log file
define check_simulate
	@-$(PIN) $(SIM_TOOL) sim -nospecify --threads $(THREADS) $(1) --top $(2) $(3) > $(4) 2>&1
endef

$(CELL_MODELS): scripts/cell_models.py
	@mkdir -p $(dir $@)
	@python3 scripts/cell_models.py --kit $(PLATFORM_DIR)/verilog/stdcell --out $@

# ------------------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------------------
SCAN = $(CHECKS)/scan

# $(1) placed layout, $(2) netlist, $(3) log file
define scan_netlist
	@mkdir -p $(dir $(2))
	@CHECK_LAYOUT=$(1) CHECK_NETLIST=$(2) \
	$(PIN) $(LAYOUT_TOOL) -no_splash -exit -threads $(THREADS) scripts/check_scan_shift.tcl > $(3) 2>&1 \
	  || { tail -20 $(3); exit 1; }
	@grep '^scan netlist:' $(3)
endef

# $(1) netlists, $(2) top, $(3) level (0 partition, 1 top), $(4) run name
define scan_shift_run
	@python3 scripts/check_scan_shift.py trace $(foreach netlist,$(1),--netlist $(netlist)) --top $(2) --out $(SCAN)/$(4).json --plusargs $(SCAN)/$(4).plusargs
	$(call check_simulate,$(CELL_MODELS) $(MACRO_MODELS) $(1) tb/scan_shift_tb.sv,scan_shift_tb,-G LEVEL=$(3) $$(cat $(SCAN)/$(4).plusargs),$(SCAN)/$(4).sim.log)
endef

scan_judge = python3 scripts/check_scan_shift.py judge --chains $(SCAN)/$(1).json --log $(SCAN)/$(1).sim.log

$(SCAN)/tuple_engine.v: $(BUILD)/tuple_engine/place.odb scripts/check_scan_shift.tcl
	$(call scan_netlist,$<,$@,$(SCAN)/tuple_engine.netlist.log)

$(SCAN)/megaflow_cache.v: $(BUILD)/megaflow_cache/place.odb scripts/check_scan_shift.tcl
	$(call scan_netlist,$<,$@,$(SCAN)/megaflow_cache.netlist.log)

check-scan-tuple_engine: $(SCAN)/tuple_engine.v $(CELL_MODELS)
	@echo "scan shift: tuple_engine"
	$(call scan_shift_run,$(SCAN)/tuple_engine.v,tuple_engine,0,tuple_engine)
	@$(call scan_judge,tuple_engine)

check-scan-megaflow_cache: $(SCAN)/tuple_engine.v $(SCAN)/megaflow_cache.v $(CELL_MODELS)
	@echo "scan shift: megaflow_cache with the placed partition in every tuple"
	$(call scan_shift_run,$(SCAN)/megaflow_cache.v $(SCAN)/tuple_engine.v,megaflow_cache,1,megaflow_cache)
	@$(call scan_judge,megaflow_cache)

# The chain cut in tests/cases must fail.
check-scan-case: $(SCAN)/tuple_engine.v $(CELL_MODELS)
	@echo "scan shift, cut chain: tuple_engine"
	@python3 tests/cases/scan_cut_chain.py $(SCAN)/tuple_engine.v $(SCAN)/cut_chain.v
	$(call scan_shift_run,$(SCAN)/cut_chain.v,tuple_engine,0,cut_chain)
	@if $(call scan_judge,cut_chain); then \
	  echo "FAIL scan shift, cut chain: the cut chain passed"; exit 1; \
	else \
	  echo "PASS scan shift, cut chain: the check fails on it"; \
	fi

check-scan: check-scan-case check-scan-tuple_engine check-scan-megaflow_cache

.PHONY: check-scan check-scan-tuple_engine check-scan-megaflow_cache check-scan-case

# ------------------------------------------------------------------------------
# Reset X
# ------------------------------------------------------------------------------
RESET_X              = $(CHECKS)/reset_x
RESET_X_RUNS         = rtl.tuple_engine rtl.megaflow_cache synth.tuple_engine synth.megaflow_cache
SYNTH_tuple_engine   = $(BUILD)/tuple_engine/synth/tuple_engine.v
SYNTH_megaflow_cache = $(BUILD)/megaflow_cache/synth/megaflow_cache.v $(SYNTH_tuple_engine)

# $(1) design files, $(2) level (0 partition, 1 top), $(3) run name
define reset_x
	@mkdir -p $(RESET_X)
	$(call check_simulate,$(CELL_MODELS) $(MACRO_MODELS) $(1) tb/reset_x_tb.sv,reset_x_tb,-G LEVEL=$(2),$(RESET_X)/$(3).log)
endef

check-reset-x: $(CELL_MODELS) $(SYNTH_tuple_engine) $(firstword $(SYNTH_megaflow_cache))
	@echo "reset x: RTL and synthesized netlists of both levels"
	$(call reset_x,$(RTL_tuple_engine),0,rtl.tuple_engine)
	$(call reset_x,$(RTL_megaflow_cache),1,rtl.megaflow_cache)
	$(call reset_x,$(SYNTH_tuple_engine),0,synth.tuple_engine)
	$(call reset_x,$(SYNTH_megaflow_cache),1,synth.megaflow_cache)
	@python3 scripts/check_reset_x.py $(foreach run,$(RESET_X_RUNS),--run $(run)=$(RESET_X)/$(run).log)

# The output queue without one reset, from tests/cases, must fail.
LOST_RESET = $(RESET_X)/output_queue.sv

check-reset-x-case: $(CELL_MODELS)
	@echo "reset x, lost reset: megaflow_cache RTL"
	@mkdir -p $(RESET_X)
	@python3 tests/cases/reset_x_lost_reset.py rtl/megaflow_cache/output_queue.sv $(LOST_RESET)
	$(call reset_x,$(subst rtl/megaflow_cache/output_queue.sv,$(LOST_RESET),$(RTL_megaflow_cache)),1,lost_reset)
	@if python3 scripts/check_reset_x.py --run lost_reset=$(RESET_X)/lost_reset.log; then \
	  echo "FAIL reset x, lost reset: the case passed"; exit 1; \
	else \
	  echo "PASS reset x, lost reset: the check fails on it"; \
	fi

.PHONY: check-reset-x check-reset-x-case

# ------------------------------------------------------------------------------
# SLVT share
# ------------------------------------------------------------------------------
check-slvt: $(BUILD)/tuple_engine/place.odb $(BUILD)/megaflow_cache/place.odb
	@echo "slvt: placed levels"
	@python3 scripts/check_slvt.py --level tuple_engine=$(BUILD)/tuple_engine/place.def \
	  --level megaflow_cache=$(BUILD)/megaflow_cache/place.def

check-slvt-case:
	@echo "slvt: heavy case"
	@if python3 scripts/check_slvt.py --level slvt_heavy=tests/cases/slvt_heavy.def; then \
	  echo "FAIL slvt, heavy case: the case passed"; exit 1; \
	else \
	  echo "PASS slvt, heavy case: the check fails on it"; \
	fi

.PHONY: check-slvt check-slvt-case

# ------------------------------------------------------------------------------
# All
# ------------------------------------------------------------------------------
checks: check-scan check-reset-x-case check-reset-x check-slvt-case check-slvt \
        check-scan-exceptions-case check-scan-exceptions
	@echo "PASS checks: scan shift, reset X, SLVT share and scan exceptions, each also failing on its case"

.PHONY: checks

endif
