# ==============================================================
# eco.mk    ECO 1 on the release database
# ==============================================================

# The release's sources, scripts and database stay as they are. ECO 1 is
# a patched copy of the sources, its synthesized netlist, a netlist change
# on the release's routed database, and that database finished, streamed
# and handed off like the release's.

ECO1_DIR       := build/eco1
ECO1_SRC       := $(ECO1_DIR)/src
ECO1_FLOW      := $(ECO1_DIR)/flow
ECO1_DESIGN    := $(ECO1_DIR)/design.json
ECO1_SYNTH     := $(ECO1_DIR)/synth/wae.v
ECO1_CONFIG    := signoff/wae_eco1.toml
ECO1_RTL_STAMP := $(ECO1_DIR)/rtl.stamp
ECO1_RTL_FILES := $(shell git ls-files rtl 2>/dev/null)
ECO1_TB_FILES  := $(shell git ls-files model tb sim 2>/dev/null)

# The copy's RTL, read from its design file when a recipe runs
ECO1_FILES      = $$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO1_DESIGN))

.PHONY: eco1 eco1-views eco1-signoff eco1-equiv eco1-function eco1-picture eco1-mutant-formal

eco1: $(ECO1_FLOW)/wae.gds

# ==============================================================
# Patched copy and its netlist
# ==============================================================

# The RTL and the bench are copied and patched apart, so that a change of
# the bench alone leaves the netlist and the layout as they are
$(ECO1_RTL_STAMP): eco/eco1/rtl.patch $(ECO1_RTL_FILES)
	rm -rf $(ECO1_SRC)/rtl
	mkdir -p $(ECO1_SRC)
	cp -rp rtl $(ECO1_SRC)/
	patch -p1 -s -d $(ECO1_SRC) < eco/eco1/rtl.patch
	touch $@

$(ECO1_DESIGN): $(ECO1_RTL_STAMP) eco/eco1/bench.patch design.json $(ECO1_TB_FILES) scripts/eco_design.py
	rm -rf $(ECO1_SRC)/model $(ECO1_SRC)/tb $(ECO1_SRC)/sim $(ECO1_SRC)/design.json
	cp -rp model tb sim design.json $(ECO1_SRC)/
	patch -p1 -s -d $(ECO1_SRC) < eco/eco1/bench.patch
	python3 scripts/eco_design.py $(ECO1_SRC)/design.json $(ECO1_SRC) > $@

# The synthesis rule of the release, run again on the copy's sources
ifneq ($(SYNTH_DIR),$(ECO1_DIR)/synth)
$(ECO1_SYNTH): $(ECO1_RTL_STAMP) tools/synth.tcl constraints/wae_flow.sdc constraints/wae_electrical.sdc \
               | $(ECO1_DESIGN)
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO1_DIR)/synth DESIGN_FILES="$(ECO1_FILES)"
endif

# ==============================================================
# Netlist change on the routed release database
# ==============================================================

ifneq ($(FLOW_BUILD),$(ECO1_FLOW))
$(ECO1_FLOW)/6_eco.odb: flow/eco1.tcl scripts/eco_target.py $(ECO_NETLIST_HOOK) $(FLOW_COMMON) \
                        $(FLOW_BUILD)/6_final.odb $(ECO1_SYNTH)
	@mkdir -p $(ECO1_FLOW)
	FLOW_BUILD=$(ECO1_FLOW) FLOW_NETLIST=$(ECO1_SYNTH) ECO_START_ODB=$(FLOW_BUILD)/6_final.odb \
	    ECO_SYNTH=$(ECO1_SYNTH) ECO_NETLIST_HOOK=$(ECO_NETLIST_HOOK) \
	    $(PNR) flow/eco1.tcl > $(ECO1_FLOW)/6_eco.log 2>&1 || (tail -n 40 $(ECO1_FLOW)/6_eco.log; exit 1)
	@grep -h "^eco" $(ECO1_FLOW)/6_eco.log | grep -v "enters the chain"

# The release's rules finish, stream and hand off the ECO database. Each
# target is removed first and its input marked as made, so that make does
# not look for the release's earlier stages in the ECO folder.
ECO1_MAKE       = $(MAKE) --no-print-directory FLOW_BUILD=$(ECO1_FLOW) FLOW_NETLIST=$(ECO1_SYNTH)

$(ECO1_FLOW)/6_final.odb: $(ECO1_FLOW)/6_eco.odb flow/finish.tcl $(FLOW_COMMON)
	rm -f $@
	$(ECO1_MAKE) $@ -o $<

$(ECO1_FLOW)/wae.gds: $(ECO1_FLOW)/6_final.odb flow/stream_gds.py
	rm -f $@
	$(ECO1_MAKE) $@ -o $<

eco1-views: $(ECO1_FLOW)/wae.gds
	rm -rf $(ECO1_FLOW)/views
	$(ECO1_MAKE) views -o $(ECO1_FLOW)/6_final.odb -o $(ECO1_FLOW)/wae.gds
endif

# ==============================================================
# Sign-off of the ECO
# ==============================================================

ECO1_CHECKS     = CHECK_BUILD=$(ECO1_DIR)/checks CHECK_LAYOUT=$(ECO1_FLOW)/6_final.def \
              CHECK_SPEF_DIR=build/signoff/wae_eco1/parasitics CHECK_RESET_NETLIST=$(ECO1_SYNTH) \
              CHECK_RTL_ROOT=$(ECO1_SRC) CHECK_VIEWS=$(ECO1_FLOW)/views CHECK_VIEW_DEF=$(ECO1_FLOW)/6_final.def \
              CHECK_SIGNOFF_NETLIST=build/signoff/wae_eco1/layout/final.v

eco1-signoff: eco1-views $(GRADE_SS_AGED) $(GRADE_FF_AGED)
	@status=0; \
	$(SIGNOFF) run $(ECO1_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory own-checks $(ECO1_CHECKS) || status=1; \
	$(MAKE) --no-print-directory eco1-equiv || status=1; \
	$(MAKE) --no-print-directory eco1-mutant-formal || status=1; \
	exit $$status

# The project's own equivalence run: the ECO database's netlist against the
# patched RTL
eco1-equiv: $(ECO1_FLOW)/6_final.odb $(ECO1_SYNTH)
	$(MAKE) --no-print-directory equiv EQ_NETLIST=$(ECO1_FLOW)/6_final.v EQ_DIR=$(ECO1_DIR)/equiv \
	    EQ_STAGES=$(ECO1_DIR)/synth/stages DESIGN_FILES="$(ECO1_FILES)"

# The patched copy's design and bench, for CI
eco1-function: $(ECO1_DESIGN) $(GRADE_SS_AGED) $(GRADE_FF_AGED)
	$(SIGNOFF) run $(ECO1_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench \
	    --out build/signoff/ci-eco1-function

# The formal check of the mutant that survives on the ECO's RTL as on the
# release's (the enable of vol_login_q held), with its no-reset control
eco1-mutant-formal: $(ECO1_RTL_STAMP)
	$(MAKE) --no-print-directory mutant-formal FORMAL_RTL=$(ECO1_SRC)/rtl FORMAL_DIR=$(ECO1_DIR)/formal \
	    FORMAL_JOBS="control_100 control_100_no_reset"

# The routed block with the ECO's added cells highlighted
eco1-picture: $(ECO1_FLOW)/6_final.odb
	LAYOUT_DEF=$(ECO1_FLOW)/6_final.def ECO_CELLS=$(ECO1_FLOW)/eco_cells.txt LAYOUT_PNG=$(ECO1_DIR)/eco1_cells.png \
	    LAYOUT_WIDTH=600 QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui scripts/eco_picture.tcl
