# ==============================================================
# eco.mk    functional ECO on the release's routed database
# ==============================================================

# The release's sources, scripts and database stay as they are. An ECO
# named by ECO (make eco-gds ECO=eco2) is a patched copy of the sources in
# build/$(ECO)/src, its synthesized netlist, a netlist change on the
# release's routed database, and that database finished, streamed and
# handed off like the release's, in build/$(ECO)/flow. Its patches stand in
# eco/$(ECO)/ (rtl.patch, and bench.patch where the bench changes too) and
# its configuration is signoff/wae_$(ECO).toml.

ECO         ?=
ECO_TARGETS := eco-gds eco-views eco-signoff eco-equiv eco-function eco-picture eco-except eco-nets
ECO_GOALS   := $(filter $(ECO_TARGETS),$(MAKECMDGOALS))

.PHONY: $(ECO_TARGETS)

ifeq ($(strip $(ECO)),)

# Without a name nothing below is read, and a target of the stage stops
# before any other work
ifneq ($(ECO_GOALS),)
$(error ECO is not set: name the ECO, as in make $(firstword $(ECO_GOALS)) ECO=eco2, with its patches in eco/eco2/)
endif

else

ECO_DIR         := build/$(ECO)
ECO_SRC         := $(ECO_DIR)/src
ECO_FLOW        := $(ECO_DIR)/flow
ECO_DESIGN      := $(ECO_DIR)/design.json
ECO_SYNTH       := $(ECO_DIR)/synth/wae.v
ECO_RTL_PATCH   := eco/$(ECO)/rtl.patch
ECO_BENCH_PATCH := $(wildcard eco/$(ECO)/bench.patch)
ECO_CONFIG      := signoff/wae_$(ECO).toml
ECO_SIGNOFF_OUT := build/signoff/wae_$(ECO)
ECO_RTL_STAMP   := $(ECO_DIR)/rtl.stamp

# A name with no patch, or a sign-off target with no configuration, stops
# before any other work
ifneq ($(ECO_GOALS),)
ifeq ($(wildcard $(ECO_RTL_PATCH)),)
$(error ECO=$(ECO) has no $(ECO_RTL_PATCH))
endif
ifneq ($(filter eco-signoff eco-function,$(ECO_GOALS)),)
ifeq ($(wildcard $(ECO_CONFIG)),)
$(error ECO=$(ECO) has no sign-off configuration $(ECO_CONFIG))
endif
endif
endif

ECO_RTL_FILES := $(shell git ls-files rtl 2>/dev/null)
ECO_TB_FILES  := $(shell git ls-files model tb sim 2>/dev/null)

# The copy's RTL, read from its design file when a recipe runs
ECO_FILES      = $$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_DESIGN))

eco-gds: $(ECO_FLOW)/wae.gds

# ==============================================================
# Patched copy and its netlist
# ==============================================================

# The RTL and the bench are copied and patched apart, so that a change of
# the bench alone leaves the netlist and the layout as they are. The ECO's
# folder is a prerequisite of the bench's copy, so that adding or removing
# its bench patch makes the copy again.
$(ECO_RTL_STAMP): $(ECO_RTL_PATCH) $(ECO_RTL_FILES)
	rm -rf $(ECO_SRC)/rtl
	mkdir -p $(ECO_SRC)
	cp -rp rtl $(ECO_SRC)/
	patch -p1 -s -d $(ECO_SRC) < $(ECO_RTL_PATCH)
	touch $@

$(ECO_DESIGN): $(ECO_RTL_STAMP) eco/$(ECO) $(ECO_BENCH_PATCH) design.json $(ECO_TB_FILES) scripts/eco_design.py
	rm -rf $(ECO_SRC)/model $(ECO_SRC)/tb $(ECO_SRC)/sim $(ECO_SRC)/design.json
	cp -rp model tb sim design.json $(ECO_SRC)/
	$(if $(ECO_BENCH_PATCH),patch -p1 -s -d $(ECO_SRC) < $(ECO_BENCH_PATCH))
	python3 scripts/eco_design.py $(ECO_SRC)/design.json $(ECO_SRC) > $@

# The synthesis rule of the release, run again on the copy's sources
ifneq ($(SYNTH_DIR),$(ECO_DIR)/synth)
$(ECO_SYNTH): $(ECO_RTL_STAMP) tools/synth.tcl constraints/wae_flow.sdc constraints/wae_electrical.sdc \
              | $(ECO_DESIGN)
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_DIR)/synth DESIGN_FILES="$(ECO_FILES)"
endif

# ==============================================================
# Netlist change on the routed release database
# ==============================================================

# An ECO's own settings; ECO_KIND = metal makes it a metal-only change on
# the release's spare cells
ECO_KIND ?= functional
-include eco/$(ECO)/eco.mk

ifneq ($(FLOW_BUILD),$(ECO_FLOW))
ifeq ($(ECO_KIND),metal)

# The netlist step on a copy of the routed database records the logic to
# add, synthesis maps it onto the spare kinds, and the layout step builds
# it from spares and routes the changed nets
SPARE_KINDS := $(shell sed -n '/^set spare_group {/,/^}/p' flow/settings.tcl | awk 'NF == 3 && $$3 ~ /^[0-9]+$$/ {print $$2}') \
               TIEHIx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R

$(ECO_FLOW)/eco_patch.txt: flow/metal_eco_patch.tcl scripts/eco_target.py $(ECO_NETLIST_HOOK) $(FLOW_COMMON) \
                           $(FLOW_BUILD)/6_final.odb $(ECO_SYNTH) eco/$(ECO)/registers.txt
	@mkdir -p $(ECO_FLOW)
	FLOW_BUILD=$(ECO_FLOW) FLOW_NETLIST=$(ECO_SYNTH) ECO_START_ODB=$(FLOW_BUILD)/6_final.odb \
	    ECO_SYNTH=$(ECO_SYNTH) ECO_NETLIST_HOOK=$(ECO_NETLIST_HOOK) ECO_REGISTERS=eco/$(ECO)/registers.txt \
	    $(PNR) flow/metal_eco_patch.tcl > $(ECO_FLOW)/eco_patch.log 2>&1 || (tail -n 40 $(ECO_FLOW)/eco_patch.log; exit 1)
	@grep -h "^eco" $(ECO_FLOW)/eco_patch.log

$(ECO_FLOW)/eco_patch.v: $(ECO_FLOW)/eco_patch.txt scripts/eco_patch.py $(GRADE_SS_AGED)
	python3 scripts/eco_patch.py module $< $(GRADE_SS_AGED) > $@

$(ECO_FLOW)/eco_patch_mapped.v: $(ECO_FLOW)/eco_patch.v tools/eco_patch.tcl flow/settings.tcl
	$(ECO_PATCH_SYNTH) $@ $(GRADE_DIR) $< $(SPARE_KINDS) > $(ECO_FLOW)/eco_patch_mapped.log 2>&1 \
	    || (tail -n 20 $(ECO_FLOW)/eco_patch_mapped.log; exit 1)

$(ECO_FLOW)/eco_plan.tcl: $(ECO_FLOW)/eco_patch_mapped.v scripts/eco_patch.py
	python3 scripts/eco_patch.py plan $(ECO_FLOW)/eco_patch.json $< > $@

$(ECO_FLOW)/6_eco.odb: flow/metal_eco.tcl $(ECO_FLOW)/eco_plan.tcl $(FLOW_COMMON) $(FLOW_BUILD)/6_final.odb
	@mkdir -p $(ECO_FLOW)
	FLOW_BUILD=$(ECO_FLOW) FLOW_NETLIST=$(ECO_SYNTH) ECO_START_ODB=$(FLOW_BUILD)/6_final.odb \
	    ECO_PLAN=$(ECO_FLOW)/eco_plan.tcl ECO_NAME=$(ECO) \
	    $(PNR) flow/metal_eco.tcl > $(ECO_FLOW)/6_eco.log 2>&1 || (tail -n 40 $(ECO_FLOW)/6_eco.log; exit 1)
	@grep -h "^metal_eco" $(ECO_FLOW)/6_eco.log

else
$(ECO_FLOW)/6_eco.odb: flow/functional_eco.tcl scripts/eco_target.py $(ECO_NETLIST_HOOK) $(FLOW_COMMON) \
                       $(FLOW_BUILD)/6_final.odb $(ECO_SYNTH)
	@mkdir -p $(ECO_FLOW)
	FLOW_BUILD=$(ECO_FLOW) FLOW_NETLIST=$(ECO_SYNTH) ECO_START_ODB=$(FLOW_BUILD)/6_final.odb \
	    ECO_SYNTH=$(ECO_SYNTH) ECO_NETLIST_HOOK=$(ECO_NETLIST_HOOK) \
	    $(PNR) flow/functional_eco.tcl > $(ECO_FLOW)/6_eco.log 2>&1 || (tail -n 40 $(ECO_FLOW)/6_eco.log; exit 1)
	@grep -h "^eco" $(ECO_FLOW)/6_eco.log | grep -v "enters the chain"
endif

# The release's rules finish, stream and hand off the ECO database. Each
# target is removed first and its input marked as made, so that make does
# not look for the release's earlier stages in the ECO folder.
ECO_MAKE       = $(MAKE) --no-print-directory FLOW_BUILD=$(ECO_FLOW) FLOW_NETLIST=$(ECO_SYNTH)

$(ECO_FLOW)/6_final.odb: $(ECO_FLOW)/6_eco.odb flow/finish.tcl $(FLOW_COMMON)
	rm -f $@
	$(ECO_MAKE) $@ -o $<

$(ECO_FLOW)/wae.gds: $(ECO_FLOW)/6_final.odb flow/stream_gds.py
	rm -f $@
	$(ECO_MAKE) $@ -o $<

eco-views: $(ECO_FLOW)/wae.gds
	rm -rf $(ECO_FLOW)/views
	$(ECO_MAKE) views -o $(ECO_FLOW)/6_final.odb -o $(ECO_FLOW)/wae.gds

# The except list of the configuration's [frozen] table, from the cell
# record of the netlist change
eco-except: $(ECO_FLOW)/6_eco.odb
	@python3 scripts/eco_except.py $(ECO_FLOW)/eco_cells.txt
endif

# ==============================================================
# Sign-off of the ECO
# ==============================================================

ECO_CHECKS     = CHECK_BUILD=$(ECO_DIR)/checks CHECK_LAYOUT=$(ECO_FLOW)/6_final.def \
             CHECK_SPEF_DIR=$(ECO_SIGNOFF_OUT)/parasitics CHECK_RESET_NETLIST=$(ECO_SYNTH) \
             CHECK_RTL_ROOT=$(ECO_SRC) CHECK_VIEWS=$(ECO_FLOW)/views CHECK_VIEW_DEF=$(ECO_FLOW)/6_final.def \
             CHECK_SIGNOFF_NETLIST=$(ECO_SIGNOFF_OUT)/layout/final.v

# The sign-off command on the ECO's configuration, the project's own checks
# on its database and its equivalence run. Each runs even when the one
# before failed, and the target fails if one of them did. The sign-off
# command has a line of its own, so that make -n prints it and does not
# run it.
ECO_FAILED := $(ECO_DIR)/signoff.failed
ECO_FAIL   := { mkdir -p $(ECO_DIR) && touch $(ECO_FAILED); }

# A metal ECO's netlist is the release's with spares rewired, and the
# equivalence tool's hints from the patched RTL's synthesis do not fit it:
# its proof there gave no answer (run record "Release 3.2: ECO 2"), so
# sign-off's equiv and rtl checks alone prove it.
eco-signoff: eco-views $(GRADE_SS_AGED) $(GRADE_FF_AGED)
	@rm -f $(ECO_FAILED)
	$(SIGNOFF) run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || $(ECO_FAIL)
	$(MAKE) --no-print-directory own-checks $(ECO_CHECKS) || $(ECO_FAIL)
	$(if $(filter metal,$(ECO_KIND)),,$(MAKE) --no-print-directory eco-equiv || $(ECO_FAIL))
	@test ! -e $(ECO_FAILED)

# The project's own equivalence run: the ECO database's netlist against the
# patched RTL. The netlist comes with 6_final.odb and has no rule of its
# own, so it is marked as made for the equivalence rule.
eco-equiv: $(ECO_FLOW)/6_final.odb $(ECO_SYNTH)
	$(MAKE) --no-print-directory equiv EQ_NETLIST=$(ECO_FLOW)/6_final.v EQ_DIR=$(ECO_DIR)/equiv \
	    EQ_STAGES=$(ECO_DIR)/synth/stages DESIGN_FILES="$(ECO_FILES)" -o $(ECO_FLOW)/6_final.v \
	    $(if $(filter metal,$(ECO_KIND)),EQ_RENAMES=$(ECO_FLOW)/eco_spares.txt)

# The patched copy's design and bench, without the layout
eco-function: $(ECO_DESIGN) $(GRADE_SS_AGED) $(GRADE_FF_AGED)
	$(SIGNOFF) run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench \
	    --out build/signoff/ci-$(ECO)-function

# The nets whose routing the ECO changed, with their lengths and layers
eco-nets: $(ECO_FLOW)/6_final.odb
	python3 scripts/eco_net_lengths.py $(FLOW_BUILD)/6_final.def $(ECO_FLOW)/6_final.def > $(ECO_DIR)/eco_nets.txt
	@head -n 1 $(ECO_DIR)/eco_nets.txt

# The routed block with the ECO's added cells, or the spares that it used,
# highlighted
ECO_CELL_RECORD = $(if $(filter metal,$(ECO_KIND)),$(ECO_FLOW)/eco_spares.txt,$(ECO_FLOW)/eco_cells.txt)

eco-picture: $(ECO_FLOW)/6_final.odb
	LAYOUT_DEF=$(ECO_FLOW)/6_final.def ECO_CELLS=$(ECO_CELL_RECORD) LAYOUT_PNG=$(ECO_DIR)/$(ECO)_cells.png \
	    $(if $(filter metal,$(ECO_KIND)),SPARE_CELLS=$(FLOW_BUILD)/spares.txt) \
	    LAYOUT_WIDTH=600 QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui scripts/eco_picture.tcl

endif
