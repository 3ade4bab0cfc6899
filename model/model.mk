# =============================================================
# model.mk    Murphi protocol models, run by make model
# =============================================================

MODEL_DIR       := build/model
MODEL_NAMES     := exchange exchange_reset exchange_failure sequencer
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

# Exchange variants, each with other constants of the same model
EXCHANGE_RESET   := s/^  RESETS     : 0;/  RESETS     : 1;/; s/^  BAD_FRAMES : 0;/  BAD_FRAMES : 1;/; s/^  FAILURES   : 1;/  FAILURES   : 0;/
EXCHANGE_FAILURE := s/^  RESETS     : 0;/  RESETS     : 1;/; s/^  BAD_FRAMES : 0;/  BAD_FRAMES : 1;/; s/^  FAILURES   : 1;/  FAILURES   : 2;/; s/^  ABORTS     : 1;/  ABORTS     : 0;/

$(MODEL_DIR)/exchange_reset.m: model/murphi/exchange.m
	mkdir -p $(MODEL_DIR)
	sed '$(EXCHANGE_RESET)' $< > $@.tmp
	grep -q '^  RESETS     : 1;' $@.tmp
	mv $@.tmp $@

$(MODEL_DIR)/exchange_failure.m: model/murphi/exchange.m
	mkdir -p $(MODEL_DIR)
	sed '$(EXCHANGE_FAILURE)' $< > $@.tmp
	grep -q '^  ABORTS     : 0;' $@.tmp
	mv $@.tmp $@

$(MODEL_DIR)/%.c: $(MODEL_DIR)/%.m | model_tools
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_VERIFIERS): $(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	gcc -std=c11 -O2 -mcx16 -o $@ $< -lpthread
