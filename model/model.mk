# Model checking of the memory protocol

MODEL_DIR := model
MODEL_BUILD := build/model
MODELS := messages pipeline
MODEL_SECONDS := 300
MODEL_THREADS := 4
RUMUR := rumur
MODEL_CC := cc

.PHONY: model seeded
.SECONDARY:

model: $(MODELS:%=$(MODEL_BUILD)/%)
	@for m in $(MODELS); do \
	  echo "model $$m: checking, at most $(MODEL_SECONDS) s"; \
	  timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$$m > $(MODEL_BUILD)/$$m.log 2>&1; \
	  status=$$?; \
	  grep -E "states, .* fired" $(MODEL_BUILD)/$$m.log; \
	  if [ $$status -eq 124 ]; then echo "model $$m: FAIL, did not finish"; exit 1; fi; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$$m.log; then \
	    grep -m 3 -E "failed|Assertion|error" $(MODEL_BUILD)/$$m.log; \
	    echo "model $$m: FAIL, see $(MODEL_BUILD)/$$m.log"; exit 1; \
	  fi; \
	  echo "model $$m: pass"; \
	done

# each model with its seeded bug must fail
seeded: $(MODELS:%=$(MODEL_BUILD)/%_seeded)
	@for m in $(MODELS); do \
	  echo "model $$m with its seeded bug: checking"; \
	  timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$${m}_seeded > $(MODEL_BUILD)/$${m}_seeded.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 124 ]; then echo "model $$m: FAIL, seeded run did not finish"; exit 1; fi; \
	  if grep -q "No error found" $(MODEL_BUILD)/$${m}_seeded.log; then \
	    echo "model $$m: FAIL, seeded bug not caught"; exit 1; \
	  fi; \
	  grep -m 1 -E "failed|Assertion" $(MODEL_BUILD)/$${m}_seeded.log; \
	  echo "model $$m: seeded bug caught"; \
	done

$(MODEL_BUILD)/%_seeded.m: $(MODEL_DIR)/%.m
	@mkdir -p $(MODEL_BUILD)
	sed 's/^  SEEDED_BUG: false;/  SEEDED_BUG: true;/' $< > $@
	grep -q "SEEDED_BUG: true" $@

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	@mkdir -p $(MODEL_BUILD)
	$(RUMUR) --threads $(MODEL_THREADS) --pack-state off --quiet --output $@ $<

$(MODEL_BUILD)/%_seeded.c: $(MODEL_BUILD)/%_seeded.m
	$(RUMUR) --threads $(MODEL_THREADS) --pack-state off --quiet --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -O2 -mcx16 -o $@ $< -lpthread
