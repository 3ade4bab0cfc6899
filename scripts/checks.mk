# ==============================================================
# checks.mk    the project's own checks beside sign-off
# ==============================================================
#
# Included by the project's Makefile, from the project's root. Each check
# reads what the flow left and fails where a file is missing.

ifndef GRADE_SS_AGED
include grade/grade.mk
endif

# --------------------------------------------------------------
# Inputs
# --------------------------------------------------------------

CHECK_BUILD         ?= build/checks
CHECK_LAYOUT        ?= build/flow/6_final.def
CHECK_SPEF_DIR      ?= build/signoff/wae/parasitics
CHECK_VT_DESIGN     ?= $(CHECK_LAYOUT)
CHECK_SCAN_DESIGN   ?= $(CHECK_LAYOUT)
CHECK_RESET_NETLIST ?= build/synth/wae.v
CHECK_OPENROAD      ?= openroad -no_init -no_splash -exit -threads 2
export CHECK_OPENROAD

# Where a routed layout has no sign-off SPEF yet, the first session
# extracts one for the sessions after it, named after the layout's path
CHECK_OWN_SPEF       = $(CHECK_BUILD)/parasitics/$(subst /,_,$(basename $(CHECK_LAYOUT))).spef

CHECK_CORNERS       := SS_aged TT FF FF_aged
CHECK_MODES         := func shift

check_libs_SS_aged   = $(GRADE_SS_AGED)
check_libs_TT        = $(GRADE_TT)
check_libs_FF        = $(GRADE_FF)
check_libs_FF_aged   = $(GRADE_FF_AGED)

# One OpenROAD session of a check, judged by the pass line in its log.
# $(1) script, $(2) log, $(3) pass line, $(4) settings
define check_session
$(4) $(CHECK_OPENROAD) $(1) > $(2) 2>&1 || status=1; \
grep -h "^$(firstword $(subst :, ,$(3))):" $(2) || tail -n 5 $(2); \
grep -qx "$(strip $(3))" $(2) || status=1;
endef

.PHONY: own-checks check-clock-tree check-clock-targets check-vt check-reset-x check-scan-shift

# ==============================================================
# Clock tree layers and transition
# ==============================================================

# Every corner and mode in a session of its own; the layers once
check-clock-tree:
	@mkdir -p $(CHECK_BUILD)/clock_tree
	@status=0; \
	$(foreach corner,$(CHECK_CORNERS),$(foreach mode,$(CHECK_MODES),$(call check_session, \
	    scripts/check_clock_tree.tcl, \
	    $(CHECK_BUILD)/clock_tree/$(corner)_$(mode).log, \
	    clock_tree: $(corner) $(mode) PASS, \
	    CHECK_DEF=$(CHECK_LAYOUT) CHECK_CORNER=$(corner) CHECK_MODE=$(mode) \
	    CHECK_LAYERS=$(if $(filter SS_aged.func,$(corner).$(mode)),1,0) \
	    CHECK_LIBS="$(check_libs_$(corner))" CHECK_SPEF=$(CHECK_SPEF_DIR)/$(corner).spef \
	    CHECK_OWN_SPEF=$(CHECK_OWN_SPEF)))) \
	exit $$status

# ==============================================================
# Skew, insertion delay and utilization
# ==============================================================

check-clock-targets:
	@mkdir -p $(CHECK_BUILD)/clock_targets
	@status=0; \
	$(foreach corner,$(CHECK_CORNERS),$(call check_session, \
	    scripts/check_clock_targets.tcl, \
	    $(CHECK_BUILD)/clock_targets/$(corner).log, \
	    clock_targets: $(corner) PASS, \
	    CHECK_DEF=$(CHECK_LAYOUT) CHECK_CORNER=$(corner) \
	    CHECK_LIBS="$(check_libs_$(corner))" CHECK_SPEF=$(CHECK_SPEF_DIR)/$(corner).spef \
	    CHECK_OWN_SPEF=$(CHECK_OWN_SPEF))) \
	exit $$status

# ==============================================================
# Threshold flavours
# ==============================================================

check-vt:
	@mkdir -p $(CHECK_BUILD)/vt_share
	@status=0; \
	$(call check_session, \
	    scripts/check_vt_share.tcl, \
	    $(CHECK_BUILD)/vt_share/vt_share.log, \
	    vt_share: PASS, \
	    CHECK_DESIGN=$(CHECK_VT_DESIGN)) \
	exit $$status

# ==============================================================
# Simulations
# ==============================================================

# The RTL, then the synthesized netlist
check-reset-x:
	@status=0; \
	scripts/check_reset_x.sh || status=1; \
	scripts/check_reset_x.sh $(CHECK_RESET_NETLIST) || status=1; \
	exit $$status

check-scan-shift:
	@scripts/check_scan_shift.sh $(CHECK_SCAN_DESIGN)

# ==============================================================
# All of them
# ==============================================================

# Every check runs, and the first failure does not hide the others
own-checks:
	@status=0; \
	for target in check-clock-tree check-clock-targets check-vt check-reset-x check-scan-shift; do \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target \
	        || { echo "own-checks: $$target failed"; status=1; }; \
	done; \
	exit $$status
