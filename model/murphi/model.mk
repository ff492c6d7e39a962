# Murphi models

MODEL_SOURCE := model/murphi
MODEL_BUILD := build/model
MODEL_NAMES := messages pipeline
MODEL_TIME_LIMIT := 300
RUMUR_OPTIONS := --deadlock-detection stuck --pack-state off --threads 2
MODEL_CFLAGS := -O2 -mcx16

.PHONY: model model-broken
.PRECIOUS: $(MODEL_BUILD)/%.verifier $(MODEL_BUILD)/broken/%.verifier $(MODEL_BUILD)/broken/%.m

model: $(foreach name,$(MODEL_NAMES),$(MODEL_BUILD)/$(name).log)

model-broken: $(foreach name,$(MODEL_NAMES),$(MODEL_BUILD)/broken/$(name).log)

# Generate and compile a verifier
$(MODEL_BUILD)/%.verifier: $(MODEL_SOURCE)/%.m
	@mkdir -p $(dir $@)
	@echo "MODEL $*: generating the verifier"
	rumur $(RUMUR_OPTIONS) --output $@.c $<
	$(CC) $(MODEL_CFLAGS) -o $@ $@.c -lpthread

# Run a verifier. An error, a crash or the time limit fails.
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.verifier
	@echo "MODEL $*: checking, at most $(MODEL_TIME_LIMIT) s"
	@timeout $(MODEL_TIME_LIMIT) $< > $@.part 2>&1 || { tail -40 $@.part; echo "MODEL $*: FAIL"; exit 1; }
	@grep -q "No error found" $@.part || { echo "MODEL $*: FAIL, no result line"; exit 1; }
	@mv $@.part $@
	@echo "MODEL $*: PASS, $$(grep -E '^[[:space:]]+[0-9]+ states' $@ | sed 's/^[[:space:]]*//')"

# Apply a broken variant's patch to a copy of its model
$(MODEL_BUILD)/broken/%.m: $(MODEL_SOURCE)/%.m tests/cases/murphi_%_broken.patch
	@mkdir -p $(MODEL_BUILD)/broken/tree/$(MODEL_SOURCE)
	cp $< $(MODEL_BUILD)/broken/tree/$(MODEL_SOURCE)/$*.m
	patch -s -p1 -d $(MODEL_BUILD)/broken/tree < tests/cases/murphi_$*_broken.patch
	cp $(MODEL_BUILD)/broken/tree/$(MODEL_SOURCE)/$*.m $@

$(MODEL_BUILD)/broken/%.verifier: $(MODEL_BUILD)/broken/%.m
	@echo "MODEL $*: generating the broken variant's verifier"
	rumur $(RUMUR_OPTIONS) --output $@.c $<
	$(CC) $(MODEL_CFLAGS) -o $@ $@.c -lpthread

# Run a broken variant, which must end on a property, not on a crash or the time limit
$(MODEL_BUILD)/broken/%.log: $(MODEL_BUILD)/broken/%.verifier
	@echo "MODEL $*: checking the broken variant, which must fail"
	@if timeout $(MODEL_TIME_LIMIT) $< > $@.part 2>&1; then echo "MODEL $*: FAIL, the broken variant passed"; exit 1; fi
	@grep -q "error(s) found" $@.part || { tail -20 $@.part; echo "MODEL $*: FAIL, no counterexample"; exit 1; }
	@mv $@.part $@
	@echo "MODEL $*: broken variant fails as it must:$$(grep -A2 'error trace for the error' $@ | tail -1)"
