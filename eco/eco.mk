################################################################################
# eco.mk : patched sources and checks of the late change
################################################################################

ECO_DIR      := $(BUILD)/eco
ECO_SOURCE   := $(ECO_DIR)/source
ECO_PATCHES  := $(sort $(wildcard eco/*.patch))
ECO_TREES    := rtl tb model scripts tests designs doc
ECO_INPUTS    = $(shell find $(ECO_TREES) -type f -not -path '*/__pycache__/*' | LC_ALL=C sort)

# ------------------------------------------------------------------------------
# Patched copy
# ------------------------------------------------------------------------------
# Redone when a patch or a copied source changes its content. Every patch
# must apply cleanly, without fuzz, in name order.
$(ECO_DIR)/sig/source.sig: FORCE
	@scripts/signature.sh $@ "$(ECO_TREES)" $(ECO_PATCHES) $(ECO_INPUTS)

$(ECO_SOURCE)/applied.txt: $(ECO_DIR)/sig/source.sig
	@echo "eco: patching a copy in $(ECO_SOURCE)"
	@rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)
	@cp -r $(ECO_TREES) $(ECO_SOURCE)/
	@find $(ECO_SOURCE) -name __pycache__ -prune -exec rm -rf {} +
	@for patch in $(ECO_PATCHES); do \
	  echo "eco: $$patch"; \
	  patch -d $(ECO_SOURCE) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	@printf '%s\n' $(ECO_PATCHES) > $@

eco-source: $(ECO_SOURCE)/applied.txt

.PHONY: eco-source

# ------------------------------------------------------------------------------
# Hash matrices and directed cases
# ------------------------------------------------------------------------------
# The package must be what the script writes, both of its matrices and their
# sum must pass the rank check, and each spoiled case must fail it on its own
# matrix: the bucket matrix, the seed matrix, or a seed matrix of full rank
# whose sum with the bucket matrix is singular.
ECO_CHECKS := $(ECO_DIR)/checks

eco-hash-check: $(ECO_SOURCE)/applied.txt
	@mkdir -p $(ECO_CHECKS)
	cd $(ECO_SOURCE) && python3 scripts/hash_matrix.py > $(abspath $(ECO_CHECKS))/mfc_hash_pkg.sv
	cmp $(ECO_CHECKS)/mfc_hash_pkg.sv $(ECO_SOURCE)/rtl/common/mfc_hash_pkg.sv
	cd $(ECO_SOURCE) && python3 scripts/hash_matrix.py --check rtl/common/mfc_hash_pkg.sv
	@cd $(ECO_SOURCE) && for case in hash_rows_singular:HASH_ROWS seed_rows_singular:SEED_ROWS seed_sum_singular:HASH_ROWS^SEED_ROWS; do \
	  file=tests/cases/$${case%%:*}.sv; \
	  if python3 scripts/hash_matrix.py --check $$file > $(abspath $(ECO_CHECKS))/$${case%%:*}.log; then \
	    cat $(abspath $(ECO_CHECKS))/$${case%%:*}.log; echo "eco: $$file passed the rank check"; exit 1; \
	  fi; \
	  grep -F ": $${case##*:} groups without full rank" $(abspath $(ECO_CHECKS))/$${case%%:*}.log \
	    || { echo "eco: $$file failed for another reason"; exit 1; }; \
	done

# The committed cases are what the generator writes from the model.
eco-cases-check: $(ECO_SOURCE)/applied.txt
	@rm -rf $(ECO_CHECKS)/cases && mkdir -p $(ECO_CHECKS)/cases
	@cp -r $(ECO_SOURCE)/model $(ECO_SOURCE)/rtl $(ECO_CHECKS)/cases/
	@mkdir -p $(ECO_CHECKS)/cases/tests/cases
	@cp $(ECO_SOURCE)/tests/cases/generate.py $(ECO_CHECKS)/cases/tests/cases/
	cd $(ECO_CHECKS)/cases/tests/cases && python3 generate.py
	@for hex in $(notdir $(wildcard $(ECO_SOURCE)/tests/cases/*.hex)); do \
	  cmp $(ECO_CHECKS)/cases/tests/cases/$$hex $(ECO_SOURCE)/tests/cases/$$hex || exit 1; \
	done
	@echo "eco: directed cases match the generator"

.PHONY: eco-hash-check eco-cases-check

# ------------------------------------------------------------------------------
# Patched testbench
# ------------------------------------------------------------------------------
# The design description names the copy under build/, as sign-off runs from
# the repository root; here it is moved to this build folder.
ECO_BENCH_DESIGN := designs/megaflow_cache_eco.json
ECO_BENCH        := $(ECO_DIR)/bench

eco-bench: $(ECO_SOURCE)/applied.txt
	@mkdir -p $(ECO_BENCH)
	@sed 's|build/eco/source|$(ECO_SOURCE)|g' $(ECO_BENCH_DESIGN) > $(ECO_BENCH)/design.json
	@python3 scripts/bench_files.py $(ECO_BENCH)/design.json files > $(ECO_BENCH)/files.f
	@python3 scripts/bench_files.py $(ECO_BENCH)/design.json plusargs > $(ECO_BENCH)/runs.txt
	@top=$$(python3 scripts/bench_files.py $(ECO_BENCH)/design.json top) && \
	while read -r plusargs; do \
	  name=$$(echo "$$plusargs" | sed 's| .*||; s|^+test=||'); \
	  echo "eco bench: $$plusargs"; \
	  $(call simulate,$(ECO_BENCH)/files.f,$$top,$$plusargs,$(SEED),$(ECO_BENCH)/$$name.log) || exit 1; \
	  grep '^FIGURE' $(ECO_BENCH)/$$name.log; \
	  tail -1 $(ECO_BENCH)/$$name.log | grep -x 'BENCH PASS' || { echo "eco: $$name did not pass"; exit 1; }; \
	done < $(ECO_BENCH)/runs.txt

.PHONY: eco-bench

eco-checks: eco-hash-check eco-cases-check eco-bench

.PHONY: eco-checks

# ------------------------------------------------------------------------------
# Synthesis of the patched partition
# ------------------------------------------------------------------------------
# The layout change copies its new cones from this netlist.
ECO_RTL  = $(addprefix $(ECO_SOURCE)/,$(RTL_tuple_engine))

$(BUILD)/tuple_engine_eco/sig/synth.sig: FORCE $(ECO_SOURCE)/applied.txt
	@scripts/signature.sh $@ "$(SYNTH_CONFIG)" tools/synth.tcl tools/tools.mk $(ECO_RTL) $(SDC_tuple_engine)

$(BUILD)/tuple_engine_eco/synth/tuple_engine.v: $(BUILD)/tuple_engine_eco/sig/synth.sig
	$(call synthesize,tuple_engine,$(ECO_RTL),$(SDC_tuple_engine),,,$(BUILD)/tuple_engine_eco/synth,)

synth-tuple_engine_eco: $(BUILD)/tuple_engine_eco/synth/tuple_engine.v

.PHONY: synth-tuple_engine_eco
