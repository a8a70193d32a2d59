# ----------------------------------------------------------------------------
# model.mk : Murphi slot models, built and checked by make model
# ----------------------------------------------------------------------------

MODEL_SOURCE  := model/murphi
MODEL_BUILD   ?= $(or $(BUILD),build)/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300

MODEL_PASS := slot_messages slot_pipeline
MODEL_FAIL := slot_messages_direct slot_pipeline_recompute

# Each variant flips one switch of a committed model and must stop on the
# property named here, which shows that the property can fail.
MODEL_EXPECT_slot_messages_direct    := status out of command order
MODEL_EXPECT_slot_pipeline_recompute := data:

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: model model-rumur
.PRECIOUS: $(MODEL_BUILD)/%.m $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.verifier

model: $(MODEL_PASS:%=$(MODEL_BUILD)/%.pass) $(MODEL_FAIL:%=$(MODEL_BUILD)/%.fail)
	@cat $^

model-rumur:
	command -v rumur > /dev/null || { apt-get update && apt-get install -y rumur; }

$(MODEL_BUILD):
	mkdir -p $@

# ----------------------------------------------------------------------------
# Sources and variants
# ----------------------------------------------------------------------------

$(MODEL_BUILD)/%.m: $(MODEL_SOURCE)/%.m | $(MODEL_BUILD)
	cp $< $@

$(MODEL_BUILD)/slot_messages_direct.m: $(MODEL_SOURCE)/slot_messages.m | $(MODEL_BUILD)
	sed 's/^\(  DIRECT_STATUS_IN_DELAY_LINE *: \)true;/\1false;/' $< > $@
	grep -q '^  DIRECT_STATUS_IN_DELAY_LINE *: false;' $@

$(MODEL_BUILD)/slot_pipeline_recompute.m: $(MODEL_SOURCE)/slot_pipeline.m | $(MODEL_BUILD)
	sed 's/^\(  WRITE_RECOMPUTES_BUCKET *: \)false;/\1true;/' $< > $@
	grep -q '^  WRITE_RECOMPUTES_BUCKET *: true;' $@

# ----------------------------------------------------------------------------
# Verifiers
# ----------------------------------------------------------------------------

# Expected failures run on one thread, so their trace is the shortest and the
# same on every run.
$(MODEL_FAIL:%=$(MODEL_BUILD)/%.c): MODEL_THREADS := 1

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m $(MODEL_SOURCE)/model.mk | model-rumur
	rumur --threads $(MODEL_THREADS) --colour off --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $<

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# A time-out ends with status 124 and fails both kinds of run.
$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.verifier
	rm -f $@
	timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1 || { tail -n 40 $(MODEL_BUILD)/$*.log; exit 1; }
	grep -q 'No error found' $(MODEL_BUILD)/$*.log
	echo "$*: pass, $$(grep -E '^[[:space:]]*[0-9]+ states' $(MODEL_BUILD)/$*.log | sed 's/^[[:space:]]*//')" > $@

$(MODEL_BUILD)/%.fail: $(MODEL_BUILD)/%.verifier
	rm -f $@
	timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1; test $$? -eq 1
	grep -q 'error(s) found' $(MODEL_BUILD)/$*.log
	grep -A 2 'error trace for' $(MODEL_BUILD)/$*.log | grep -q '$(MODEL_EXPECT_$*)'
	grep -E '^Rule' $(MODEL_BUILD)/$*.log > $(MODEL_BUILD)/$*.trace
	echo "$*: fails as expected, $$(grep -A 2 'error trace for' $(MODEL_BUILD)/$*.log | tail -n 1 | sed 's/^[[:space:]]*//')" > $@
