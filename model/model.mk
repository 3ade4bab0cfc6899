# =============================================================
# model.mk    Murphi protocol models, run by make model
# =============================================================

MODEL_DIR       := build/model
MODEL_NAMES     := exchange sequencer
MODEL_THREADS   := 2
MODEL_SECONDS   := 300
MODEL_VERIFIERS := $(addprefix $(MODEL_DIR)/,$(MODEL_NAMES))

.PHONY: model model_tools

model: $(MODEL_VERIFIERS)
	@status=0; \
	for name in $(MODEL_NAMES); do \
	  echo "model $$name"; \
	  timeout $(MODEL_SECONDS) $(MODEL_DIR)/$$name > $(MODEL_DIR)/$$name.log 2>&1; \
	  code=$$?; \
	  grep -A2 "error trace for\|property .* violated" $(MODEL_DIR)/$$name.log | head -4; \
	  grep "states, .* rules fired" $(MODEL_DIR)/$$name.log; \
	  if [ $$code -ne 0 ] || ! grep -q "No error found" $(MODEL_DIR)/$$name.log; then \
	    echo "model $$name FAILED (exit $$code, log $(MODEL_DIR)/$$name.log)"; \
	    status=1; \
	  else \
	    echo "model $$name passed"; \
	  fi; \
	done; \
	exit $$status

# Rumur comes from the Debian archive
model_tools:
	@command -v rumur > /dev/null || { apt-get update && apt-get install -y rumur; }

$(MODEL_DIR)/%.c: model/murphi/%.m | model_tools
	mkdir -p $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_VERIFIERS): $(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	gcc -std=c11 -O2 -mcx16 -o $@ $< -lpthread
