# ==============================================================
# tools.mk    tool commands for each step of the flow
# ==============================================================

# grade/grade.mk must be included first, because the rules below name its
# Liberty files as prerequisites.

TOOLS_THREADS ?= 4
DESIGN_FILES  := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_DIR     ?= build/synth

# --------------------------------------------------------------
# Synthesis (gatesyn)
# --------------------------------------------------------------

GATESYN       ?= gatesyn
SYNTH_NETLIST := $(SYNTH_DIR)/wae.v

.PHONY: synth
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): design.json $(DESIGN_FILES) tools/synth.tcl constraints/wae_flow.sdc \
                  constraints/wae_electrical.sdc $(GRADE_SS_AGED)
	@mkdir -p $(SYNTH_DIR)
	$(GATESYN) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl \
	    $(SYNTH_DIR) $(GRADE_DIR) $(TOOLS_THREADS) $(DESIGN_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040\|PROOF-001" $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/flavours.txt

# --------------------------------------------------------------
# Place and route (laypnr)
# --------------------------------------------------------------

# The layout stages of flow/flow.mk run on laypnr through OPENROAD_EXE,
# with its own router settings in tools/layout.tcl
LAYPNR             ?= laypnr
OPENROAD_EXE       ?= $(shell command -v $(LAYPNR))
FLOW_TOOL_SETTINGS ?= tools/layout.tcl

# --------------------------------------------------------------
# Simulation (poppy)
# --------------------------------------------------------------

POPPY         ?= poppy

# The testbench runs of tb/run_bench.sh, in four states, one at a time on
# two threads. A run passes only with its pass line and exit code 0, because
# poppy exits 0 after $finish whatever the bench printed.
BENCH_SIM_DIR     ?= build/bench-sim
BENCH_SIM_RUNS    ?= $(shell sed -n '/^runs="/,/"$$/p' tb/run_bench.sh | tr -d '"' | sed 's/^runs=//')
BENCH_SIM_TIMEOUT ?= 600
BENCH_SIM_PERIOD  := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
BENCH_SIM_TOP     := $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
BENCH_SIM_SCALE   := $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["timescale"])')
BENCH_SIM_FILES   := $(DESIGN_FILES) $(sort $(wildcard sim/models/*.sv)) \
                     $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

.PHONY: bench-sim
bench-sim: $(BENCH_SIM_FILES)
	@test -n "$(strip $(BENCH_SIM_RUNS))" || { echo "bench-sim: no runs found in tb/run_bench.sh"; exit 1; }
	@mkdir -p $(BENCH_SIM_DIR)
	@printf '%s\n' $(BENCH_SIM_FILES) > $(BENCH_SIM_DIR)/files.f
	@passed=0; failed=0; \
	for run in $(BENCH_SIM_RUNS); do \
	  args=$$(echo "$$run" | tr ',' '\n' | sed 's/^/+/' | tr '\n' ' '); \
	  log=$(BENCH_SIM_DIR)/$$(echo "$$run" | tr '=,' '__').log; \
	  start=$$(date +%s.%N); \
	  timeout $(BENCH_SIM_TIMEOUT) $(POPPY) sim --top $(BENCH_SIM_TOP) --timescale $(BENCH_SIM_SCALE) \
	      --seed 1 --threads 2 --build-threads 2 -f $(BENCH_SIM_DIR)/files.f $$args +period_ns=$(BENCH_SIM_PERIOD) > $$log 2>&1; \
	  code=$$?; \
	  seconds=$$(printf '%.1f' "$$(echo "$$(date +%s.%N) - $$start" | bc)"); \
	  if [ $$code -eq 0 ] && grep -qx "BENCH PASS" $$log; then \
	    passed=$$((passed + 1)); echo "pass  $$run  $${seconds}s"; \
	  else \
	    failed=$$((failed + 1)); \
	    why="exit $$code"; \
	    [ $$code -eq 0 ] && why="no pass line"; \
	    [ $$code -eq 124 ] && why="time-out after $(BENCH_SIM_TIMEOUT) s"; \
	    echo "FAIL  $$run  $${seconds}s  $$why"; \
	    grep -m 3 "BENCH MISS\|BENCH FAIL\|error" $$log | sed 's/^/      /'; \
	  fi; \
	done; \
	echo "bench-sim: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# --------------------------------------------------------------
# Equivalence (eqcheck)
# --------------------------------------------------------------

# eqcheck refuses paths through links (build/ is one) and inputs in its
# own folder, so it runs in the real folder with the inputs one level down.
EQCHECK       ?= eqcheck
EQ_NETLIST    ?= $(SYNTH_NETLIST)
EQ_STAGES     ?= $(SYNTH_DIR)/stages
EQ_DIR        ?= $(SYNTH_DIR)/equiv
EQ_OUTPUTS    := scan_out
EQ_RENAMES    ?=
EQ_LIBERTY     = $(GRADE_SS_AGED)

.PHONY: equiv
equiv: $(EQ_NETLIST) $(GRADE_SS_AGED)
	rm -rf $(EQ_DIR)
	@mkdir -p $(EQ_DIR)/in
	$(GATESYN) ref --top wae $(addprefix --lib ,$(EQ_LIBERTY)) $(addprefix --remove-port ,$(EQ_OUTPUTS)) \
	    --findings $(EQ_DIR)/in/ref.found -o $(EQ_DIR)/in/ref.v $(DESIGN_FILES) > $(EQ_DIR)/ref.log 2>&1
	tclsh tools/strip_outputs.tcl $(EQ_NETLIST) $(EQ_DIR)/in/wae.v $(EQ_OUTPUTS)
	$(if $(EQ_RENAMES),python3 scripts/eco_register_names.py $(EQ_RENAMES) $(EQ_DIR)/in/wae.v)
	cp -r $(EQ_STAGES) $(EQ_DIR)/in/stages
	x=free; grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQ_DIR)/in/ref.found && x=dont_care; \
	sed -e 's|@LIBERTY@|$(foreach lib,$(EQ_LIBERTY),"$(realpath $(lib))",)|; s|,\]|]|' \
	    -e "s|@GOLDEN_X@|$$x|" -e 's|@THREADS@|$(TOOLS_THREADS)|' tools/equiv.yaml > $(EQ_DIR)/job.yaml
	cd "$$(realpath $(EQ_DIR))" && $(EQCHECK) --config job.yaml > equiv.log 2>&1; \
	    status=$$?; grep "Verdict" equiv.log; exit $$status

# --------------------------------------------------------------
# Functional ECO (laypnr)
# --------------------------------------------------------------

# The netlist step of an ECO stage, sourced by its layout script
ECO_NETLIST_HOOK := tools/eco_netlist.tcl

# The patch of a metal-only ECO, mapped onto the spare kinds alone
ECO_PATCH_SYNTH = $(GATESYN) tools/eco_patch.tcl
