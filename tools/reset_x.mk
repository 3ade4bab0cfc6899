# ==============================================================
# reset_x.mk    simulator command of the four-state reset check
# ==============================================================

POPPY         ?= poppy
RESET_X_TOP   ?= wae_reset_x_tb
RESET_X_KIND  ?= rtl
RESET_X_FILES ?=
RESET_X_LOG   ?=

# The kit's cell models are run without their specify blocks
RESET_X_OPTIONS_rtl     :=
RESET_X_OPTIONS_netlist := -nospecify

.PHONY: reset-x-sim
reset-x-sim:
	@test -s "$(RESET_X_FILES)" || { echo "reset_x: no file list"; exit 1; }
	@test -n "$(RESET_X_LOG)" || { echo "reset_x: no log named"; exit 1; }
	@$(POPPY) sim --top $(RESET_X_TOP) --seed 1 --threads 1 --build-threads 2 \
	    $(RESET_X_OPTIONS_$(RESET_X_KIND)) -f $(RESET_X_FILES) > $(RESET_X_LOG) 2>&1
