# ==============================================================
# grade.mk    long-life grade corners built from the kit
# ==============================================================

# --------------------------------------------------------------
# Sources
# --------------------------------------------------------------

GRADE_DIR     ?= build/grade
GRADE_KIT     ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
GRADE_AGING   ?= 1.05
GRADE_VTS     := LVT RVT SLVT
GRADE_MACROS  := fakeram_256x128 fakeram_256x64 fakeram7_256x34 fakeram7_256x32

# One stem a cell group, with the release date of its Liberty
GRADE_GROUPS  := AO_%_nldm_211120 INVBUF_%_nldm_220122 OA_%_nldm_211120 \
                 SEQ_%_nldm_220123 SIMPLE_%_nldm_211120

grade_names    = $(foreach vt,$(GRADE_VTS),$(foreach group,$(GRADE_GROUPS), \
                   asap7sc7p5t_$(subst %,$(vt)_$(1),$(group)).lib)) \
                 $(addsuffix .lib,$(GRADE_MACROS))

# The SRAM macros have one typical view (0.7 V, 25 C) in the kit, which
# both aged corners scale like the cells' own corner views.
GRADE_SS_AGED := $(addprefix $(GRADE_DIR)/SS_aged/,$(call grade_names,SS))
GRADE_FF_AGED := $(addprefix $(GRADE_DIR)/FF_aged/,$(call grade_names,FF))

# Fresh corners read the kit in place
kit_names      = $(foreach name,$(call grade_names,$(1)),$(firstword \
                   $(wildcard $(GRADE_KIT)/$(name).gz $(GRADE_KIT)/$(name))))

GRADE_TT      := $(call kit_names,TT)
GRADE_FF      := $(call kit_names,FF)

# --------------------------------------------------------------
# Aged corners
# --------------------------------------------------------------

.PHONY: grade
grade: $(GRADE_SS_AGED) $(GRADE_FF_AGED)

# The kit ships the cell groups packed and SEQ and the macros plain
$(GRADE_DIR)/SS_aged/%.lib: $(GRADE_KIT)/%.lib.gz grade/age_liberty.tcl
	@mkdir -p $(@D)
	tclsh grade/age_liberty.tcl $< $@ $(GRADE_AGING)

$(GRADE_DIR)/SS_aged/%.lib: $(GRADE_KIT)/%.lib grade/age_liberty.tcl
	@mkdir -p $(@D)
	tclsh grade/age_liberty.tcl $< $@ $(GRADE_AGING)

$(GRADE_DIR)/FF_aged/%.lib: $(GRADE_KIT)/%.lib.gz grade/age_liberty.tcl
	@mkdir -p $(@D)
	tclsh grade/age_liberty.tcl $< $@ $(GRADE_AGING)

$(GRADE_DIR)/FF_aged/%.lib: $(GRADE_KIT)/%.lib grade/age_liberty.tcl
	@mkdir -p $(@D)
	tclsh grade/age_liberty.tcl $< $@ $(GRADE_AGING)

.PHONY: clean-grade
clean-grade:
	rm -rf $(GRADE_DIR)
