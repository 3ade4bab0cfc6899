# ==============================================================
# checks.mk    the project's own checks beside sign-off
# ==============================================================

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
# Hand-off views
# ==============================================================

CHECK_VIEWS           ?= build/flow/views
CHECK_VIEW_DEF        ?= build/flow/6_final.def
CHECK_SIGNOFF_NETLIST ?= build/signoff/wae/layout/final.v
CHECK_STA             ?= sta -no_init -no_splash -exit -threads 2
CHECK_PYTHON          ?= $(or $(PYTHON_EXE),python3)
CHECK_VIEW_DIR         = $(CHECK_BUILD)/views
CHECK_KIT             ?= $(FLOW_HOME)/platforms/asap7
CHECK_SDC_LIBS        ?= $(GRADE_TT)
VIEW_SDC_CHECKS       := $(foreach mode,$(CHECK_MODES),view-check-sdc-$(mode))
VIEW_CHECKS           := view-check-lef view-check-timing $(VIEW_SDC_CHECKS) view-check-gds view-check-netlist \
                         view-check-grade

.PHONY: views-check $(VIEW_CHECKS) view-port-reference scan-enable-report

view-check-lef:
	@mkdir -p $(CHECK_VIEW_DIR)
	@status=0; \
	$(call check_session, \
	    scripts/check_view_lef.tcl, \
	    $(CHECK_VIEW_DIR)/lef.log, \
	    view_lef: PASS, \
	    CHECK_LEF=$(CHECK_VIEWS)/wae.lef CHECK_DEF=$(CHECK_VIEW_DEF) \
	    CHECK_TECH_LEF=$(CHECK_KIT)/lef/asap7_tech_1x_201209.lef CHECK_BUMPS=signoff/wae.common.toml) \
	exit $$status

# The flat side of a corner, then its view; FF's view also against SS_aged's
check_flat_libs_SS_aged = $(GRADE_SS_AGED)
check_flat_libs_FF      = $(GRADE_FF)
view-check-timing:
	@mkdir -p $(CHECK_VIEW_DIR)
	@status=0; \
	for corner in SS_aged FF; do \
	    libs="$(check_flat_libs_SS_aged)"; slow=""; \
	    if [ $$corner = FF ]; then libs="$(check_flat_libs_FF)"; slow=$(CHECK_VIEW_DIR)/timing_SS_aged_view.tsv; fi; \
	    rm -f $(CHECK_VIEW_DIR)/timing_$${corner}_*.tsv; \
	    CHECK_SIDE=flat CHECK_CORNER=$$corner CHECK_LIBS="$$libs" \
	        CHECK_TABLE=$(CHECK_VIEW_DIR)/timing_$${corner}_flat.tsv CHECK_SDC_DIR=$(CHECK_VIEWS)/sdc \
	        CHECK_NETLIST=$(CHECK_VIEWS)/wae.v CHECK_SPEF=$(CHECK_VIEWS)/wae.spef \
	        $(CHECK_STA) scripts/check_view_timing.tcl > $(CHECK_VIEW_DIR)/timing_$${corner}_flat.log 2>&1 || status=1; \
	    CHECK_SIDE=view CHECK_CORNER=$$corner CHECK_VIEW_LIB=$(CHECK_VIEWS)/wae_$${corner}.lib \
	        CHECK_TABLE=$(CHECK_VIEW_DIR)/timing_$${corner}_view.tsv CHECK_SDC_DIR=$(CHECK_VIEWS)/sdc \
	        CHECK_NETLIST=$(CHECK_VIEWS)/wae.v CHECK_FLAT_TABLE=$(CHECK_VIEW_DIR)/timing_$${corner}_flat.tsv \
	        CHECK_SLOW_TABLE=$$slow \
	        $(CHECK_STA) scripts/check_view_timing.tcl > $(CHECK_VIEW_DIR)/timing_$$corner.log 2>&1 || status=1; \
	    grep -h "^view_timing:" $(CHECK_VIEW_DIR)/timing_$$corner.log || tail -n 5 $(CHECK_VIEW_DIR)/timing_$$corner.log; \
	    grep -qx "view_timing: $$corner PASS" $(CHECK_VIEW_DIR)/timing_$$corner.log || status=1; \
	done; \
	exit $$status

# Each mode's SDC alone in a fresh timer session, with the view netlist
# and SPEF and the kit's typical Liberty. The clock gates' CLK to GCLK arcs
# are read without their condition, as the integration notes ask, because
# with test_mode high the conditioned arc passes no rising edge.
CHECK_SDC_ICG_DIR = $(CHECK_VIEW_DIR)/icg_libs
CHECK_SDC_SEQ     = $(foreach lib,$(CHECK_SDC_LIBS),$(if $(findstring _SEQ_,$(notdir $(lib))),$(lib)))
CHECK_SDC_READ    = $(filter-out $(CHECK_SDC_SEQ),$(CHECK_SDC_LIBS)) \
                    $(patsubst %.gz,%,$(addprefix $(CHECK_SDC_ICG_DIR)/,$(notdir $(CHECK_SDC_SEQ))))

$(VIEW_SDC_CHECKS): view-check-sdc-%:
	@mkdir -p $(CHECK_VIEW_DIR)
	@test -n "$(CHECK_SDC_SEQ)" || { echo "view_sdc: no sequential Liberty among the check's libraries"; exit 1; }
	@python3 scripts/icg_shift_liberty.py $(CHECK_SDC_ICG_DIR) $(CHECK_SDC_SEQ) \
	    > $(CHECK_VIEW_DIR)/icg_libs_$*.log
	@status=0; \
	CHECK_MODE=$* CHECK_SDC=$(CHECK_VIEWS)/sdc/wae_$*.sdc CHECK_NETLIST=$(CHECK_VIEWS)/wae.v \
	    CHECK_SPEF=$(CHECK_VIEWS)/wae.spef CHECK_LIBS="$(CHECK_SDC_READ)" \
	    $(CHECK_STA) scripts/check_view_sdc.tcl > $(CHECK_VIEW_DIR)/sdc_$*.log 2>&1 || status=1; \
	grep -h "^view_sdc:" $(CHECK_VIEW_DIR)/sdc_$*.log || tail -n 5 $(CHECK_VIEW_DIR)/sdc_$*.log; \
	grep -qx "view_sdc: $* PASS" $(CHECK_VIEW_DIR)/sdc_$*.log || status=1; \
	exit $$status

# The mean clock arrival that the port budgets count from, and the hand-off
# reference registers, at every corner. A report for the integration notes.
view-port-reference:
	@mkdir -p $(CHECK_VIEW_DIR)
	@status=0; \
	$(foreach corner,$(CHECK_CORNERS), \
	CHECK_CORNER=$(corner) CHECK_LIBS="$(check_libs_$(corner))" CHECK_SDC=$(CHECK_VIEWS)/sdc/wae_func.sdc \
	    CHECK_NETLIST=$(CHECK_VIEWS)/wae.v CHECK_SPEF=$(CHECK_VIEWS)/wae.spef \
	    $(CHECK_STA) scripts/report_port_reference.tcl > $(CHECK_VIEW_DIR)/port_reference_$(corner).log 2>&1 || status=1; \
	grep -h "^port_reference:" $(CHECK_VIEW_DIR)/port_reference_$(corner).log || { tail -n 5 $(CHECK_VIEW_DIR)/port_reference_$(corner).log; status=1; };) \
	exit $$status

# Paths from scan_en in shift mode, with the view netlist and sign-off's
# extraction: a report for the run record. It fails where none is timed.
SCAN_ENABLE_CORNERS := SS_aged FF FF_aged

scan-enable-report:
	@mkdir -p $(CHECK_VIEW_DIR)
	@status=0; \
	$(foreach corner,$(SCAN_ENABLE_CORNERS), \
	CHECK_CORNER=$(corner) CHECK_LIBS="$(check_libs_$(corner))" CHECK_NETLIST=$(CHECK_VIEWS)/wae.v \
	    CHECK_SPEF=$(CHECK_SPEF_DIR)/$(corner).spef \
	    $(CHECK_STA) scripts/report_scan_enable.tcl > $(CHECK_VIEW_DIR)/scan_enable_$(corner).log 2>&1 || status=1; \
	grep -h "^scan_enable:" $(CHECK_VIEW_DIR)/scan_enable_$(corner).log || { tail -n 5 $(CHECK_VIEW_DIR)/scan_enable_$(corner).log; status=1; };) \
	exit $$status

view-check-gds:
	@mkdir -p $(CHECK_VIEW_DIR)
	@status=0; \
	QT_QPA_PLATFORM=offscreen $(CHECK_PYTHON) scripts/check_view_gds.py $(CHECK_VIEWS)/wae.gds $(CHECK_VIEW_DEF) \
	    $(CHECK_VIEW_DIR)/wae_gds.png $(CHECK_KIT)/KLayout/asap7.lyp > $(CHECK_VIEW_DIR)/gds.log 2>&1 || status=1; \
	grep -h "^view_gds:" $(CHECK_VIEW_DIR)/gds.log || tail -n 5 $(CHECK_VIEW_DIR)/gds.log; \
	grep -qx "view_gds: PASS" $(CHECK_VIEW_DIR)/gds.log || status=1; \
	exit $$status

view-check-netlist:
	@mkdir -p $(CHECK_VIEW_DIR)
	@status=0; \
	python3 scripts/check_view_netlist.py $(CHECK_VIEWS)/wae.v $(CHECK_SIGNOFF_NETLIST) $(CHECK_VIEWS)/wae.spef \
	    > $(CHECK_VIEW_DIR)/netlist.log 2>&1 || status=1; \
	grep -h "^view_netlist:" $(CHECK_VIEW_DIR)/netlist.log | grep -v "one connection)" || tail -n 5 $(CHECK_VIEW_DIR)/netlist.log; \
	grep -qx "view_netlist: PASS" $(CHECK_VIEW_DIR)/netlist.log || status=1; \
	exit $$status

# The grade scripts rebuild the aged corners from the kit into a scratch
# folder, which must match the build's byte for byte.
view-check-grade:
	@rm -rf $(CHECK_VIEW_DIR)/grade
	@mkdir -p $(CHECK_VIEW_DIR)
	@status=0; \
	$(MAKE) --no-print-directory -j 2 -f grade/grade.mk grade GRADE_DIR=$(CHECK_VIEW_DIR)/grade \
	    > $(CHECK_VIEW_DIR)/grade_build.log 2>&1 || status=1; \
	python3 scripts/check_view_grade.py $(GRADE_KIT) $(GRADE_DIR) $(CHECK_VIEW_DIR)/grade $(GRADE_AGING) $(GRADE_FF) \
	    > $(CHECK_VIEW_DIR)/grade.log 2>&1 || status=1; \
	cat $(CHECK_VIEW_DIR)/grade.log; \
	grep -qx "view_grade: PASS" $(CHECK_VIEW_DIR)/grade.log || status=1; \
	exit $$status

views-check:
	@status=0; \
	for target in $(VIEW_CHECKS); do \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target \
	        || { echo "views-check: $$target failed"; status=1; }; \
	done; \
	exit $$status

# ==============================================================
# All of them
# ==============================================================

# Every check runs, and the first failure does not hide the others
own-checks:
	@status=0; \
	for target in check-clock-tree check-clock-targets check-vt check-reset-x check-scan-shift views-check; do \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target \
	        || { echo "own-checks: $$target failed"; status=1; }; \
	done; \
	exit $$status
