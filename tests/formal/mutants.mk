# ==============================================================
# mutants.mk    formal checks of the surviving mutants
# ==============================================================
#
# Included by the project's Makefile, from the project's root.

FORMAL_DIR     ?= build/formal
FORMAL_TIMEOUT ?= 900
FORMAL_RTL     ?= rtl

FORMAL_MODELS  := sim/models/ICGx1_ASAP7_75t_R.sv sim/models/fakeram_256x128.sv \
                  sim/models/fakeram_256x64.sv sim/models/fakeram7_256x34.sv \
                  sim/models/fakeram7_256x32.sv
FORMAL_DESIGN  := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# --------------------------------------------------------------
# Jobs
# --------------------------------------------------------------

# Each job patches a copy of rtl/ with tests/cases/NAME.patch, in order.
# The proof patch keeps the mutant's register beside the RTL's and asserts
# that the two agree wherever the RTL reads it. A job passes when the
# engine ends as expected: PASS for a mutant claimed equivalent, FAIL for
# a variant known to differ. A time-out or an error fails.
FORMAL_JOBS := control_100 control_100_no_reset

formal_patches_control_100  := proof_control_100
formal_boxes_control_100    := wae_ingress
formal_expect_control_100   := PASS

# Without the power-up reset the registers start unequal
formal_patches_control_100_no_reset := proof_control_100 proof_control_100_no_reset
formal_boxes_control_100_no_reset   := wae_ingress
formal_expect_control_100_no_reset  := FAIL

# Cut out in every job
FORMAL_BOXES := wae_clocks wae_splitter_login wae_staging wae_egress wae_status wae_mac_tx \
                wae_control wae_cfg_bridge wae_clock_gate fakeram_256x128 fakeram_256x64 \
                fakeram7_256x34 fakeram7_256x32

# --------------------------------------------------------------
# One job
# --------------------------------------------------------------

define formal_job
$(FORMAL_DIR)/$(1)/status: $(FORMAL_DESIGN) $(FORMAL_MODELS) tests/formal/mutant.sby tests/formal/mutants.mk \
                           $(patsubst %,tests/cases/%.patch,$(formal_patches_$(1)))
	rm -rf $(FORMAL_DIR)/$(1)
	mkdir -p $(FORMAL_DIR)/$(1)
	cp -r $(FORMAL_RTL) $(FORMAL_DIR)/$(1)/rtl
	for patch in $(formal_patches_$(1)); do \
	  patch -s -p1 -d $(FORMAL_DIR)/$(1) < tests/cases/$$$$patch.patch || exit 1; \
	done
	sed -e 's|@TIMEOUT@|$(FORMAL_TIMEOUT)|' \
	    -e 's|@MODELS@|$(abspath $(FORMAL_MODELS))|' \
	    -e 's|@FILES@|$(abspath $(patsubst rtl/%,$(FORMAL_DIR)/$(1)/rtl/%,$(FORMAL_DESIGN)))|' \
	    -e 's|@BOXES@|$(foreach box,$(FORMAL_BOXES) $(formal_boxes_$(1)),$(box)$$$$*)|' \
	    tests/formal/mutant.sby > $(FORMAL_DIR)/$(1)/mutant.sby
	cd $(FORMAL_DIR)/$(1) && sby -f mutant.sby > sby.log 2>&1; \
	    status=$$$$(sed -n 's/.*DONE (\([A-Z]*\).*/\1/p' sby.log | tail -1); echo $$$${status:-ERROR} > status
endef

$(foreach job,$(FORMAL_JOBS),$(eval $(call formal_job,$(job))))

# --------------------------------------------------------------
# All jobs
# --------------------------------------------------------------

.PHONY: mutant-formal
mutant-formal: $(foreach job,$(FORMAL_JOBS),$(FORMAL_DIR)/$(job)/status)
	@failed=0; \
	for pair in $(foreach job,$(FORMAL_JOBS),$(job):$(formal_expect_$(job))); do \
	  job=$${pair%%:*}; expect=$${pair#*:}; \
	  status=$$(cat $(FORMAL_DIR)/$$job/status); \
	  if [ "$$status" = "$$expect" ]; then result=pass; else result=FAIL; failed=$$((failed + 1)); fi; \
	  printf '%-4s  %-20s  %s, expected %s\n' $$result $$job "$$status" $$expect; \
	  grep -m 2 'summary: engine_0 (\|failed assertion' $(FORMAL_DIR)/$$job/sby.log | sed 's/^/      /'; \
	done; \
	test $$failed -eq 0
