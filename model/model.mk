# ============================================================================
# model.mk    Protocol model checks, run outside CI
# ============================================================================

MODEL_DIR     := build/model-check
MODEL_NAMES   := bank_ownership fail_log
MODEL_THREADS := 4
MODEL_LIMIT   := 300
MODEL_CHECKERS := $(MODEL_NAMES:%=$(MODEL_DIR)/%)

.PHONY: model

model: $(MODEL_CHECKERS)
	@for name in $(MODEL_NAMES); do \
	  echo "model $$name"; \
	  timeout $(MODEL_LIMIT) $(MODEL_DIR)/$$name > $(MODEL_DIR)/$$name.log 2>&1; \
	  status=$$?; \
	  grep -a -A6 '^Status' $(MODEL_DIR)/$$name.log | grep -a -v '^\s*$$'; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_DIR)/$$name.log; then \
	    sed -n '/error trace for/,/End of the error trace/p' $(MODEL_DIR)/$$name.log | grep -a 'fired\|failed'; \
	    exit 1; \
	  fi; \
	done

# generated checker
$(MODEL_DIR)/%.c: model/%.m
	mkdir -p $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_CHECKERS): $(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread
