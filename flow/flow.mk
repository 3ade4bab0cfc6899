# ==============================================================
# flow.mk    layout stages, checks and pictures
# ==============================================================

FLOW_BUILD          ?= build/flow
FLOW_NETLIST        ?= build/synth/wae.v
FLOW_SDC            ?= constraints/wae_layout.sdc
FLOW_SLOW_LIBS      ?= $(GRADE_SS_AGED)
FLOW_FAST_AGED_LIBS ?= $(GRADE_FF_AGED)
FLOW_FAST_LIBS      ?= $(GRADE_FF)
FLOW_TYPICAL_LIBS   ?= $(GRADE_TT)
FLOW_TOOL_SETTINGS  ?=
FLOW_PLATFORM       := $(FLOW_HOME)/platforms/asap7
PNR                 ?= $(or $(OPENROAD_EXE),openroad) -exit
OPENROAD            ?= openroad -no_init -no_splash -exit
KLAYOUT             ?= klayout
export FLOW_BUILD FLOW_NETLIST FLOW_SDC FLOW_SLOW_LIBS FLOW_FAST_LIBS FLOW_FAST_AGED_LIBS FLOW_TYPICAL_LIBS FLOW_TOOL_SETTINGS

FLOW_COMMON := flow/settings.tcl flow/scan.tcl flow/spares.tcl flow/path_classes.tcl $(FLOW_TOOL_SETTINGS)

FLOW_TAGS := floorplan pins taps scan pdn place cts tree global_route global_route_repair \
             route eco_start eco final finish views mode_timing

# Runs one stage script and keeps its log; the log's tail shows a failure.
# $(3) sets variables for the session.
define run_stage
	@mkdir -p $(FLOW_BUILD)
	$(3) $(PNR) $(1) > $(FLOW_BUILD)/$(2).log 2>&1 || (tail -n 40 $(FLOW_BUILD)/$(2).log; exit 1)
	@grep -hE "^($(subst $(space),|,$(strip $(FLOW_TAGS)))):" $(FLOW_BUILD)/$(2).log || true
endef
space := $(subst ,, )

.PHONY: floorplan pdn place cts groute route eco final gds views mode-timing flow-check layout-picture spare-picture

floorplan: $(FLOW_BUILD)/1_floorplan.odb
pdn:       $(FLOW_BUILD)/2_pdn.odb
place:     $(FLOW_BUILD)/3_place.odb
cts:       $(FLOW_BUILD)/4_cts.odb
groute:    $(FLOW_BUILD)/5_1_grt.odb
route:     $(FLOW_BUILD)/5_route.odb
eco:       $(FLOW_BUILD)/6_eco.odb
final:     $(FLOW_BUILD)/6_final.odb
gds:       $(FLOW_BUILD)/wae.gds

# ==============================================================
# Stages, each from the database of the one before
# ==============================================================

$(FLOW_BUILD)/1_floorplan.odb: flow/floorplan.tcl flow/taps.tcl $(FLOW_COMMON) $(FLOW_NETLIST) $(FLOW_SDC) \
                               constraints/wae_flow.sdc constraints/wae_electrical.sdc $(GRADE_SS_AGED) $(GRADE_FF_AGED)
	$(call run_stage,flow/floorplan.tcl,1_floorplan)

$(FLOW_BUILD)/2_pdn.odb: flow/pdn.tcl $(FLOW_COMMON) $(FLOW_BUILD)/1_floorplan.odb
	$(call run_stage,flow/pdn.tcl,2_pdn)

$(FLOW_BUILD)/3_place.odb: flow/place.tcl $(FLOW_COMMON) $(FLOW_BUILD)/2_pdn.odb
	$(call run_stage,flow/place.tcl,3_place)

$(FLOW_BUILD)/4_cts.odb: flow/cts.tcl $(FLOW_COMMON) $(FLOW_BUILD)/3_place.odb
	$(call run_stage,flow/cts.tcl,4_cts)

$(FLOW_BUILD)/5_1_grt.odb: flow/global_route.tcl $(FLOW_COMMON) $(FLOW_BUILD)/4_cts.odb
	$(call run_stage,flow/global_route.tcl,5_1_grt)

$(FLOW_BUILD)/5_route.odb: flow/route.tcl $(FLOW_COMMON) $(FLOW_BUILD)/5_1_grt.odb
	$(call run_stage,flow/route.tcl,5_route)

$(FLOW_BUILD)/6_eco.odb: flow/eco.tcl $(FLOW_COMMON) $(FLOW_BUILD)/5_route.odb constraints/wae_shift.sdc
	$(call run_stage,flow/eco.tcl,6_eco)

$(FLOW_BUILD)/6_final.odb: flow/finish.tcl $(FLOW_COMMON) $(FLOW_BUILD)/6_eco.odb
	$(call run_stage,flow/finish.tcl,6_final)

# ==============================================================
# GDS
# ==============================================================

# The DEF with the kit's cell layouts, through the platform's layer map.
# The SRAMs have no layout in the kit and stay boxes.
GDS_LEFS  := $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef \
             $(foreach vt,R L SL,$(FLOW_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
             $(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_256x34 fakeram7_256x32,$(FLOW_PLATFORM)/lef/$(macro).lef)
GDS_CELLS := $(foreach vt,R L SL,$(FLOW_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(FLOW_BUILD)/wae.gds: flow/stream_gds.py $(FLOW_BUILD)/6_final.odb
	$(KLAYOUT) -zz -r flow/stream_gds.py \
	    -rd def_file=$(FLOW_BUILD)/6_final.def -rd gds_file=$@ -rd top_cell=wae \
	    -rd tech_file=$(FLOW_PLATFORM)/KLayout/asap7.lyt \
	    -rd lef_files="$(GDS_LEFS)" -rd cell_gds_files="$(GDS_CELLS)" \
	    -rd allow_empty="fakeram.*" > $(FLOW_BUILD)/wae_gds.log 2>&1 \
	    || (tail -n 20 $(FLOW_BUILD)/wae_gds.log; exit 1)
	@grep -h "^stream_gds:" $(FLOW_BUILD)/wae_gds.log

# ==============================================================
# Hand-off views
# ==============================================================

# Each Liberty view comes from a session with its corner alone, on the
# functional constraints without the ports' driving cell.
VIEWS_DIR     := $(FLOW_BUILD)/views
VIEWS_SDC_DIR := $(VIEWS_DIR)/sdc
VIEW_LIB_SDC  := $(FLOW_BUILD)/views_lib_func.sdc
VIEW_CORNERS  := SS_aged TT FF FF_aged
VIEW_MODES    := func shift
view_libs_SS_aged = $(FLOW_SLOW_LIBS)
view_libs_TT      = $(FLOW_TYPICAL_LIBS)
view_libs_FF      = $(FLOW_FAST_LIBS)
view_libs_FF_aged = $(FLOW_FAST_AGED_LIBS)

VIEW_FILES := $(VIEWS_DIR)/wae.gds $(VIEWS_DIR)/wae.lef $(VIEWS_DIR)/wae.v $(VIEWS_DIR)/wae.spef \
              $(foreach mode,$(VIEW_MODES),$(VIEWS_SDC_DIR)/wae_$(mode).sdc) \
              $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/wae_$(corner).lib)

views: $(VIEW_FILES)

# Each mode's constraints as the final database resolves them, so that the
# file reads no other file and calls no procedure of the sign-off install
$(VIEWS_SDC_DIR)/wae_%.sdc: flow/view_sdc.tcl $(FLOW_COMMON) $(FLOW_BUILD)/6_final.odb \
                            constraints/wae_%.sdc constraints/wae_flow.sdc constraints/wae_electrical.sdc
	$(call run_stage,flow/view_sdc.tcl,views_$*_sdc,FLOW_SDC=constraints/wae_$*.sdc VIEW_SDC=$@)

$(VIEW_LIB_SDC): $(VIEWS_SDC_DIR)/wae_func.sdc
	sed '/^set_driving_cell/d' $< > $@

$(VIEWS_DIR)/wae_%.lib: flow/views.tcl scripts/view_cfg_setup.py $(FLOW_COMMON) $(FLOW_BUILD)/6_final.odb $(VIEW_LIB_SDC)
	$(call run_stage,flow/views.tcl,views_$*, \
	    VIEW_CORNER=$* VIEW_LIBS="$(view_libs_$*)" VIEW_SDC=$(VIEW_LIB_SDC))
	python3 scripts/view_cfg_setup.py $@

$(VIEWS_DIR)/wae.lef: flow/views.tcl $(FLOW_COMMON) $(FLOW_BUILD)/6_final.odb
	$(call run_stage,flow/views.tcl,views_lef,VIEW_CORNER=lef VIEW_LIBS="$(FLOW_SLOW_LIBS)" VIEW_SDC=)

$(VIEWS_DIR)/wae.gds: $(FLOW_BUILD)/wae.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/wae.%: $(FLOW_BUILD)/6_final.odb
	@mkdir -p $(@D)
	cp $(FLOW_BUILD)/6_final.$* $@

# ==============================================================
# Timing by mode
# ==============================================================

# Each sign-off mode and corner on the final database, with sign-off's
# extraction of that database
MODE_TIMING_SPEF_DIR ?= build/signoff/wae/parasitics

mode-timing: flow/mode_timing.tcl $(FLOW_COMMON) $(FLOW_BUILD)/6_final.odb \
             constraints/wae_func.sdc constraints/wae_shift.sdc constraints/wae_flow.sdc
	$(call run_stage,flow/mode_timing.tcl,mode_timing,MODE_TIMING_SPEF_DIR=$(MODE_TIMING_SPEF_DIR))

# ==============================================================
# Checks and pictures
# ==============================================================

flow-check: $(FLOW_BUILD)/3_place.odb
	CHECK_STAGE=floorplan CHECK_DEF=$(FLOW_BUILD)/1_floorplan.def $(OPENROAD) scripts/check_floorplan.tcl
	CHECK_STAGE=place CHECK_DEF=$(FLOW_BUILD)/3_place.def $(OPENROAD) scripts/check_floorplan.tcl

# The spare cells on the routed block
spare-picture: $(FLOW_BUILD)/6_final.odb
	LAYOUT_DEF=$(FLOW_BUILD)/6_final.def ECO_CELLS=/dev/null SPARE_CELLS=$(FLOW_BUILD)/spares.txt \
	    LAYOUT_PNG=build/spares.png LAYOUT_WIDTH=600 QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui scripts/eco_picture.tcl

layout-picture: $(FLOW_BUILD)/6_final.odb
	LAYOUT_DEF=$(FLOW_BUILD)/6_final.def LAYOUT_PNG=build/layout_routed.png LAYOUT_WIDTH=600 \
	    QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui scripts/layout_picture.tcl
