# ==============================================================
# scan_shift.mk    simulator command of the scan shift check
# ==============================================================

POPPY            ?= poppy
SCAN_SHIFT_TOP   ?= wae_scan_shift_tb
SCAN_SHIFT_FILES ?=
SCAN_SHIFT_INC   ?=
SCAN_SHIFT_LOG   ?=

.PHONY: scan-shift-sim
scan-shift-sim:
	@test -s "$(SCAN_SHIFT_FILES)" || { echo "scan_shift: no file list"; exit 1; }
	@test -n "$(SCAN_SHIFT_LOG)" || { echo "scan_shift: no log named"; exit 1; }
# The kit's cell models are run without their specify blocks
	@$(POPPY) sim --top $(SCAN_SHIFT_TOP) --seed 1 --threads 1 --build-threads 2 -nospecify \
	    +incdir+$(SCAN_SHIFT_INC) -f $(SCAN_SHIFT_FILES) > $(SCAN_SHIFT_LOG) 2>&1
