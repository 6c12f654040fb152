# Protocol models

MODEL_DIR ?= build/model
MODEL_THREADS ?= 2
MODEL_TIMEOUT ?= 300
MODELS := dpb_messages dpb_cache_pipeline

.PHONY: model
.SECONDARY:
model: $(MODELS:%=$(MODEL_DIR)/%.log)

# Check for the model checker
$(MODEL_DIR)/.rumur:
	@command -v rumur >/dev/null || { echo "rumur not found (Debian package rumur)"; exit 1; }
	@mkdir -p $(MODEL_DIR)
	@touch $@

# Generate and compile each verifier
$(MODEL_DIR)/%.c: murphi/%.m $(MODEL_DIR)/.rumur
	@echo "model: generating $*"
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# Run each model and fail on an error or a time-out
$(MODEL_DIR)/%.log: $(MODEL_DIR)/%
	@echo "model: checking $*"
	@timeout $(MODEL_TIMEOUT) $< > $@.tmp 2>&1; status=$$?; \
	grep -A1 "States\|states, " $@.tmp | tail -2; \
	if [ $$status -eq 124 ]; then echo "model: $* timed out after $(MODEL_TIMEOUT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $@.tmp; then \
	  grep -A3 "error trace for" $@.tmp; echo "model: $* failed, trace in $@.tmp"; exit 1; fi; \
	mv $@.tmp $@
