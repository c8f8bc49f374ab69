# Protocol models

FORMAL_MODELS := slot_protocol pair_pipeline
FORMAL_BUILD := build/formal
FORMAL_THREADS := 4
FORMAL_TIME_LIMIT := 300

.PHONY: model $(FORMAL_MODELS:%=model-%)
.PRECIOUS: $(FORMAL_BUILD)/%.c $(FORMAL_BUILD)/%.verifier

model: $(FORMAL_MODELS:%=model-%)

# Generate each verifier. The done rule of every model keeps a finished run
# from counting as stuck, so any other state without a successor is a deadlock.
$(FORMAL_BUILD)/%.c: formal/%.m
	@command -v rumur >/dev/null || { echo "model: rumur not found, run formal/install.sh"; exit 1; }
	@mkdir -p $(FORMAL_BUILD)
	@echo "model $*: generating the verifier"
	rumur --deadlock-detection stuck --threads $(FORMAL_THREADS) --output $@ $<

$(FORMAL_BUILD)/%.verifier: $(FORMAL_BUILD)/%.c
	@echo "model $*: compiling"
	cc -O2 -mcx16 -o $@ $< -lpthread

# Run each model and fail on an error, an invariant, a deadlock or the time limit
$(FORMAL_MODELS:%=model-%): model-%: $(FORMAL_BUILD)/%.verifier
	@echo "model $*: checking, limit $(FORMAL_TIME_LIMIT) s"
	@start=$$(date +%s); \
	timeout $(FORMAL_TIME_LIMIT) $< > $(FORMAL_BUILD)/$*.log 2>&1; \
	status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	grep -A2 "^State Space Explored" $(FORMAL_BUILD)/$*.log | tail -1 | sed "s/^[[:space:]]*/model $*: /"; \
	if [ $$status -eq 124 ]; then \
	  echo "model $*: FAIL, stopped at the time limit after $$seconds s"; exit 1; \
	fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(FORMAL_BUILD)/$*.log; then \
	  grep -A2 "error trace for" $(FORMAL_BUILD)/$*.log | tail -1 | sed "s/^[[:space:]]*/model $*: /"; \
	  echo "model $*: FAIL, trace in $(FORMAL_BUILD)/$*.log"; exit 1; \
	fi; \
	echo "model $*: pass in $$seconds s"
