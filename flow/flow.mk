# ==============================================================
# flow.mk    layout stages, checks and pictures
# ==============================================================

FLOW_BUILD          ?= build/flow
FLOW_NETLIST        ?= build/synth/wae.v
FLOW_SDC            ?= constraints/wae_flow.sdc
FLOW_SLOW_LIBS      ?= $(sort $(wildcard build/grade/SS_aged/*.lib))
FLOW_FAST_AGED_LIBS ?= $(sort $(wildcard build/grade/FF_aged/*.lib))
FLOW_KIT_LIBS       := $(FLOW_HOME)/platforms/asap7/lib/NLDM
FLOW_FAST_LIBS      ?= $(sort $(wildcard $(FLOW_KIT_LIBS)/asap7sc7p5t_*VT_FF_nldm_2*.lib*)) \
                       $(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_256x34 fakeram7_256x32,$(FLOW_KIT_LIBS)/$(macro).lib)
FLOW_TOOL_SETTINGS  ?=
PNR                 ?= $(or $(OPENROAD_EXE),openroad) -exit
OPENROAD            ?= openroad -no_init -no_splash -exit
export FLOW_BUILD FLOW_NETLIST FLOW_SDC FLOW_SLOW_LIBS FLOW_FAST_LIBS FLOW_FAST_AGED_LIBS FLOW_TOOL_SETTINGS

FLOW_COMMON := flow/settings.tcl flow/scan.tcl

# Runs one stage script and keeps its log; the log's tail shows a failure
define run_stage
	@mkdir -p $(FLOW_BUILD)
	$(PNR) $(1) > $(FLOW_BUILD)/$(2).log 2>&1 || (tail -n 40 $(FLOW_BUILD)/$(2).log; exit 1)
	@grep -h "^floorplan:\|^pins:\|^taps:\|^scan:\|^pdn:\|^place:\|^cts:\|^tree:\|^route:\|^eco:" $(FLOW_BUILD)/$(2).log || true
endef

.PHONY: floorplan pdn place cts route eco flow-check layout-picture

floorplan: $(FLOW_BUILD)/1_floorplan.odb
pdn:       $(FLOW_BUILD)/2_pdn.odb
place:     $(FLOW_BUILD)/3_place.odb
cts:       $(FLOW_BUILD)/4_cts.odb
route:     $(FLOW_BUILD)/5_route.odb
eco:       $(FLOW_BUILD)/6_eco.odb

# ==============================================================
# Stages, each from the database of the one before
# ==============================================================

$(FLOW_BUILD)/1_floorplan.odb: flow/floorplan.tcl flow/taps.tcl $(FLOW_COMMON) $(FLOW_NETLIST) $(FLOW_SDC)
	$(call run_stage,flow/floorplan.tcl,1_floorplan)

$(FLOW_BUILD)/2_pdn.odb: flow/pdn.tcl $(FLOW_COMMON) $(FLOW_BUILD)/1_floorplan.odb
	$(call run_stage,flow/pdn.tcl,2_pdn)

$(FLOW_BUILD)/3_place.odb: flow/place.tcl $(FLOW_COMMON) $(FLOW_BUILD)/2_pdn.odb
	$(call run_stage,flow/place.tcl,3_place)

$(FLOW_BUILD)/4_cts.odb: flow/cts.tcl $(FLOW_COMMON) $(FLOW_BUILD)/3_place.odb
	$(call run_stage,flow/cts.tcl,4_cts)

$(FLOW_BUILD)/5_route.odb: flow/route.tcl $(FLOW_COMMON) $(FLOW_BUILD)/4_cts.odb
	$(call run_stage,flow/route.tcl,5_route)

$(FLOW_BUILD)/6_eco.odb: flow/eco.tcl $(FLOW_COMMON) $(FLOW_BUILD)/5_route.odb
	$(call run_stage,flow/eco.tcl,6_eco)

# ==============================================================
# Checks and pictures
# ==============================================================

flow-check: $(FLOW_BUILD)/3_place.odb
	CHECK_STAGE=floorplan CHECK_DEF=$(FLOW_BUILD)/1_floorplan.def $(OPENROAD) scripts/check_floorplan.tcl
	CHECK_STAGE=place CHECK_DEF=$(FLOW_BUILD)/3_place.def $(OPENROAD) scripts/check_floorplan.tcl

layout-picture: $(FLOW_BUILD)/3_place.odb
	LAYOUT_DEF=$(FLOW_BUILD)/3_place.def QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui scripts/layout_picture.tcl
