# Ordering models

MODEL_DIR := build/model
MODEL_THREADS := 2
MODEL_TIMEOUT := 300
MODEL_CFLAGS := -O2 -mcx16 -std=c11

# The message model has no cycles, so a state without successors is a deadlock.
# Every cycle of the pipeline model has a successor, so a deadlock there is a
# state that every input leaves unchanged.
MODEL_DEADLOCK_messages := stuck
MODEL_DEADLOCK_issue_pipeline := stuttering

MODEL_VARIANTS_messages := NO_HAZARD_HOLD ONE_TAG PAGE_IN_DATA_HOLD NO_TAG_BLOCK POWER_DOWN_ON_IDLE
MODEL_VARIANTS_issue_pipeline := NO_HAZARD_HOLD ONE_TAG PHYSICAL_POINTER NO_TAG_BLOCK

.PHONY: model model-variants
.PRECIOUS: $(MODEL_DIR)/%.c $(MODEL_DIR)/%.bin

model: $(MODEL_DIR)/messages.pass $(MODEL_DIR)/issue_pipeline.pass

$(MODEL_DIR)/%.c: model/%.m
	@command -v rumur > /dev/null || { echo "model: rumur not found (Debian package rumur)"; exit 1; }
	@mkdir -p $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) --deadlock-detection $(MODEL_DEADLOCK_$*) --output $@ $<

$(MODEL_DIR)/%.bin: $(MODEL_DIR)/%.c
	cc $(MODEL_CFLAGS) -o $@ $< -lpthread

# pass only on a complete run without errors
$(MODEL_DIR)/%.pass: $(MODEL_DIR)/%.bin
	@rm -f $@
	@echo "model: checking $* (at most $(MODEL_TIMEOUT) s)"
	@start=$$(date +%s); \
	timeout $(MODEL_TIMEOUT) $< > $(MODEL_DIR)/$*.log 2>&1; status=$$?; \
	end=$$(date +%s); \
	grep -A2 "State Space Explored" $(MODEL_DIR)/$*.log | tail -1; \
	echo "model: $* exit $$status after $$((end - start)) s, log in $(MODEL_DIR)/$*.log"; \
	if [ $$status -eq 124 ]; then echo "model: $* did not finish"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_DIR)/$*.log; then \
	  grep -m1 -B1 -A3 "error trace for" $(MODEL_DIR)/$*.log; echo "model: $* FAILED"; exit 1; \
	fi
	@touch $@

# Each variant switches one constant and must end in a counterexample.
model-variants: $(MODEL_DIR)/messages.variants $(MODEL_DIR)/issue_pipeline.variants

$(MODEL_DIR)/%.variants: model/%.m
	@command -v rumur > /dev/null || { echo "model: rumur not found (Debian package rumur)"; exit 1; }
	@mkdir -p $(MODEL_DIR)/variants
	@rm -f $@
	@failed=0; \
	for name in $(MODEL_VARIANTS_$*); do \
	  base=$(MODEL_DIR)/variants/$*.$$name; \
	  sed "s/^  $$name: false;/  $$name: true;/" $< > $$base.m; \
	  if cmp -s $< $$base.m; then echo "model: $* has no constant $$name"; failed=1; continue; fi; \
	  rumur --quiet --threads $(MODEL_THREADS) --deadlock-detection $(MODEL_DEADLOCK_$*) --output $$base.c $$base.m || { failed=1; continue; }; \
	  cc $(MODEL_CFLAGS) -o $$base.bin $$base.c -lpthread || { failed=1; continue; }; \
	  timeout $(MODEL_TIMEOUT) $$base.bin > $$base.log 2>&1; status=$$?; \
	  found=$$(grep -m1 -A2 "error trace for" $$base.log | tail -1 | sed 's/^[[:space:]]*//'); \
	  if [ $$status -eq 1 ] && grep -q "error(s) found" $$base.log; then \
	    echo "model: $* with $$name fails as it must: $$found"; \
	  else \
	    echo "model: $* with $$name found no counterexample (exit $$status)"; failed=1; \
	  fi; \
	done; \
	test $$failed -eq 0
	@touch $@
