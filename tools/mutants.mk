# ==============================================================
# mutants.mk    equivalence runs of the surviving mutants
# ==============================================================
#
# Included by the project's Makefile after tools/tools.mk.

MUTANTS_DIR     ?= build/mutants
MUTANTS_THREADS ?= 3
MUTANTS_BUDGET  ?= 1800

# --------------------------------------------------------------
# Jobs
# --------------------------------------------------------------

# Each job patches one copy of the RTL for the reference and another for
# the netlist, from tests/cases/NAME.patch. A job passes when eqcheck ends
# with the exit code that it expects: 0 for a mutant claimed equivalent,
# 1 for one that is known to differ. Any other code fails the job.
MUTANT_JOBS := control_100 8

mutant_golden_control_100   :=
mutant_candidate_control_100 := mutant_control_100
mutant_expect_control_100   := 0

mutant_golden_8     :=
mutant_candidate_8  := mutant_8
mutant_expect_8     := 1

# --------------------------------------------------------------
# One job
# --------------------------------------------------------------

# $(1) job, $(2) side (golden or candidate): a patched copy of rtl/
mutant_copy = rm -rf $(MUTANTS_DIR)/$(1)/$(2) && mkdir -p $(MUTANTS_DIR)/$(1)/$(2) && \
    cp -r rtl $(MUTANTS_DIR)/$(1)/$(2)/rtl && \
    for patch in $(mutant_$(2)_$(1)); do \
      patch -s -p1 -d $(MUTANTS_DIR)/$(1)/$(2) < tests/cases/$$$$patch.patch || exit 1; \
    done

mutant_files = $(patsubst rtl/%,$(MUTANTS_DIR)/$(1)/$(2)/rtl/%,$(DESIGN_FILES))

define mutant_job
$(MUTANTS_DIR)/$(1)/status: $(DESIGN_FILES) $(patsubst %,tests/cases/%.patch,$(mutant_golden_$(1)) $(mutant_candidate_$(1))) \
                            tools/mutants.mk tools/mutants.yaml tools/synth.tcl $(GRADE_SS_AGED)
	rm -rf $(MUTANTS_DIR)/$(1)
	$(call mutant_copy,$(1),golden)
	$(call mutant_copy,$(1),candidate)
	$(GATESYN) tools/synth.tcl $(MUTANTS_DIR)/$(1)/synth $(GRADE_DIR) $(MUTANTS_THREADS) \
	    $(call mutant_files,$(1),candidate) > $(MUTANTS_DIR)/$(1)/synth.log 2>&1 \
	    || { tail -20 $(MUTANTS_DIR)/$(1)/synth.log; exit 1; }
	mkdir -p $(MUTANTS_DIR)/$(1)/equiv/in
	$(GATESYN) ref --top wae $(addprefix --lib ,$(EQ_LIBERTY)) $(addprefix --remove-port ,$(EQ_OUTPUTS)) \
	    --findings $(MUTANTS_DIR)/$(1)/equiv/in/ref.found -o $(MUTANTS_DIR)/$(1)/equiv/in/ref.v \
	    $(call mutant_files,$(1),golden) > $(MUTANTS_DIR)/$(1)/ref.log 2>&1 \
	    || { tail -20 $(MUTANTS_DIR)/$(1)/ref.log; exit 1; }
	tclsh tools/strip_outputs.tcl $(MUTANTS_DIR)/$(1)/synth/wae.v $(MUTANTS_DIR)/$(1)/equiv/in/wae.v $(EQ_OUTPUTS)
	cp -r $(MUTANTS_DIR)/$(1)/synth/stages $(MUTANTS_DIR)/$(1)/equiv/in/stages
	x=free; grep -qE '^(x|undriven|full_case|parallel_case) ' $(MUTANTS_DIR)/$(1)/equiv/in/ref.found && x=dont_care; \
	sed -e 's|@LIBERTY@|$(foreach lib,$(EQ_LIBERTY),"$(realpath $(lib))",)|; s|,\]|]|' \
	    -e "s|@GOLDEN_X@|$$$$x|" -e 's|@THREADS@|$(MUTANTS_THREADS)|' -e 's|@BUDGET@|$(MUTANTS_BUDGET)|' \
	    tools/mutants.yaml > $(MUTANTS_DIR)/$(1)/equiv/job.yaml
	cd "$$$$(realpath $(MUTANTS_DIR)/$(1)/equiv)" && $(EQCHECK) --config job.yaml > equiv.log 2>&1; \
	    echo $$$$? > ../status
endef

$(foreach job,$(MUTANT_JOBS),$(eval $(call mutant_job,$(job))))

# --------------------------------------------------------------
# All jobs
# --------------------------------------------------------------

.PHONY: mutant-proofs
mutant-proofs: $(foreach job,$(MUTANT_JOBS),$(MUTANTS_DIR)/$(job)/status)
	@failed=0; \
	for pair in $(foreach job,$(MUTANT_JOBS),$(job):$(mutant_expect_$(job))); do \
	  job=$${pair%%:*}; expect=$${pair#*:}; \
	  status=$$(cat $(MUTANTS_DIR)/$$job/status); \
	  verdict=$$(grep -m 1 "Verdict" $(MUTANTS_DIR)/$$job/equiv/equiv.log); \
	  if [ "$$status" = "$$expect" ]; then result=pass; else result=FAIL; failed=$$((failed + 1)); fi; \
	  printf '%-4s  %-14s  exit %s, expected %s  %s\n' $$result $$job "$$status" $$expect "$$verdict"; \
	done; \
	test $$failed -eq 0
