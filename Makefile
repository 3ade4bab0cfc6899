# ==============================================================
# Makefile    build, check and hand-off targets of wae
# ==============================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := help

# Sources keep the date at which their content last changed, so a fresh
# checkout over a kept build folder redoes only what really changed.
DATED := $(shell python3 scripts/keep_mtimes.py build/mtimes.json >&2)

# The kit's platform files are read from the installed flow
ifeq ($(strip $(FLOW_HOME)),)
$(error FLOW_HOME is not set: it must name the installed flow that holds platforms/asap7)
endif
ifeq ($(wildcard $(FLOW_HOME)/platforms/asap7),)
$(error FLOW_HOME=$(FLOW_HOME) holds no platforms/asap7)
endif

# --------------------------------------------------------------
# Stages
# --------------------------------------------------------------

include grade/grade.mk
include tools/tools.mk
include tools/mutants.mk
include flow/flow.mk
include eco/eco.mk
include model/model.mk
include tests/formal/mutants.mk
-include scripts/checks.mk

SIGNOFF        ?= signoff
SIGNOFF_CONFIG := signoff/wae.toml
SIGNOFF_JOBS   ?= 8
SIGNOFF_FLAGS  ?=
PLACED_DEF     := $(FLOW_BUILD)/3_place.def
PLACED_NETLIST := $(FLOW_BUILD)/3_place.v

.PHONY: help bench ci ci-function ci-flow ci-equiv ci-early ci-floorplan signoff

help:
	@echo "make bench      testbench runs on the RTL"
	@echo "make bench-sim  the same runs in the four-state simulator"
	@echo "make ci         the checks that CI runs (the README's test command)"
	@echo "make place      synthesis, floorplan, grid and placement"
	@echo "make model      the Murphi protocol models (outside CI)"
	@echo "make signoff    every level from a clean build to GDS, then sign-off"
	@echo "make eco-gds    ECO=name: the ECO in eco/name/ on the routed release, to its GDS"

bench:
	sh tb/run_bench.sh

# --------------------------------------------------------------
# Continuous integration
# --------------------------------------------------------------

# Each step runs even when an earlier one failed, and the summary
# line counts them.
CI_STEPS := ci-function bench-sim ci-flow ci-equiv ci-early ci-floorplan

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); echo "ci: $$step passed"; \
	  else \
	    failed=$$((failed + 1)); echo "ci: $$step FAILED"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-function: $(GRADE_SS_AGED) $(GRADE_FF_AGED)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants,coverage \
	    --out build/signoff/ci-function

ci-flow: $(FLOW_BUILD)/3_place.odb

ci-equiv: $(FLOW_BUILD)/3_place.odb
	$(MAKE) --no-print-directory equiv EQ_NETLIST=$(PLACED_NETLIST) EQ_DIR=$(FLOW_BUILD)/equiv

ci-early: $(FLOW_BUILD)/3_place.odb
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --early $(PLACED_DEF) \
	    --out build/signoff/ci-early

ci-floorplan: flow-check

# --------------------------------------------------------------
# Sign-off
# --------------------------------------------------------------

# Every stage from synthesis to GDS and the views, the sign-off command,
# then the project's own checks. Each runs even when the one before
# failed. SIGNOFF_FLAGS=--record writes the run's figures to
# runs/signoff.csv. The release carries no ECO: eco/ keeps the patches and
# scripts of earlier releases' ECOs, which apply to those releases' trees.
signoff: views
	@status=0; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status
