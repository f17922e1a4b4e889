# ====================================================================
# mutant_proofs.mk  Equivalence proofs of mutants the bench cannot see
# ====================================================================

# --------------------------------------------------------------------
# Folders and settings
# --------------------------------------------------------------------

# The equivalence checker refuses a path through a link, and build is
# one on the developers' machines, so the folder is taken real. It is
# expanded only in the recipes below, so other targets leave no folder.
MUTANT_BUILD    = $(shell mkdir -p build/hm/mutant_proofs && cd build/hm/mutant_proofs && pwd -P)
MUTANT_THREADS ?= 4
MUTANT_WALL_S  ?= 900
EQCHECK        ?= eqcheck

# --------------------------------------------------------------------
# Proved mutants
# --------------------------------------------------------------------

# Each mutant names its unit, the sources of that unit, the file that
# its script changes and the unit's clocks. A proof is run once with
# the mutant, which must end equivalent, and once with a fault that
# changes the outputs, which must end not equivalent.
MUTANTS := 16

MUTANT_16_TOP     := cpmd_frontend_dp
MUTANT_16_SOURCES := rtl/cpmd_pkg.sv rtl/cpmd_frontend_dp.sv
MUTANT_16_FILE    := rtl/cpmd_frontend_dp.sv
MUTANT_16_CLOCKS  := 'clk'

mutant_comma := ,
mutant_empty :=
mutant_space := $(mutant_empty) $(mutant_empty)
MUTANT_LIBERTY := $(subst $(mutant_space),$(mutant_comma)$(mutant_space),$(foreach lib,$(CELL_LIBS),'$(lib)'))

.PHONY: mutant_proofs $(foreach m,$(MUTANTS),mutant_$(m) mutant_$(m)_fault)

mutant_proofs: $(foreach m,$(MUTANTS),mutant_$(m) mutant_$(m)_fault)
	@echo "mutant_proofs: mutants $(MUTANTS) proved equal, each fault seen"

# --------------------------------------------------------------------
# One run
# --------------------------------------------------------------------

# $(1) mutant, $(2) run name, $(3) sed script, $(4) exit expected.
# The mutated copy is made from the committed RTL and must differ
# from it. Any exit other than the expected one fails the run, so an
# undecided proof (2) or a refused input never passes.
define mutant_run
	@rm -rf $(MUTANT_BUILD)/$(2)
	@mkdir -p $(MUTANT_BUILD)/$(2)/rtl $(MUTANT_BUILD)/$(2)/run/in
	@sed -f $(3) $(MUTANT_$(1)_FILE) > $(MUTANT_BUILD)/$(2)/rtl/$(notdir $(MUTANT_$(1)_FILE))
	@! cmp -s $(MUTANT_$(1)_FILE) $(MUTANT_BUILD)/$(2)/rtl/$(notdir $(MUTANT_$(1)_FILE)) || \
	  { echo "$(2): FAIL $(3) leaves $(MUTANT_$(1)_FILE) unchanged"; exit 1; }
	@diff $(MUTANT_$(1)_FILE) $(MUTANT_BUILD)/$(2)/rtl/$(notdir $(MUTANT_$(1)_FILE)) | grep '^>' | sed 's/^> */$(2): /'
	@$(GATESYN) ref --top $(MUTANT_$(1)_TOP) $(addprefix --lib ,$(CELL_LIBS)) --threads $(MUTANT_THREADS) \
	  -o $(MUTANT_BUILD)/$(2)/run/in/ref.v $(MUTANT_$(1)_SOURCES) > $(MUTANT_BUILD)/$(2)/ref.log 2>&1 || \
	  { tail -20 $(MUTANT_BUILD)/$(2)/ref.log; exit 1; }
	@MUTANT_THREADS=$(MUTANT_THREADS) MUTANT_LIBS="$(CELL_LIBS)" MUTANT_TOP=$(MUTANT_$(1)_TOP) \
	  MUTANT_FILES="$(abspath $(patsubst $(MUTANT_$(1)_FILE),$(MUTANT_BUILD)/$(2)/rtl/$(notdir $(MUTANT_$(1)_FILE)),$(MUTANT_$(1)_SOURCES)))" \
	  MUTANT_OUT=$(MUTANT_BUILD)/$(2)/run/in/mutant.v \
	  $(GATESYN) tools/mutant_synth.tcl > $(MUTANT_BUILD)/$(2)/synth.log 2>&1 || \
	  { tail -20 $(MUTANT_BUILD)/$(2)/synth.log; exit 1; }
	@sed -e "s|@TOP@|$(MUTANT_$(1)_TOP)|" -e "s|@CLOCKS@|$(MUTANT_$(1)_CLOCKS)|" \
	    -e "s|@LIBERTY@|$(MUTANT_LIBERTY)|" -e "s|@THREADS@|$(MUTANT_THREADS)|" \
	    -e "s|@WALL@|$(MUTANT_WALL_S)|" tools/mutant_proof.yaml > $(MUTANT_BUILD)/$(2)/run/job.yaml
	@cd $(MUTANT_BUILD)/$(2)/run && start=$$(date +%s) && \
	  { $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; status=$$?; } ; \
	  grep -h "Verdict" eqcheck.out | tail -1 | sed 's/^.*Verdict/$(2): verdict/'; \
	  echo "$(2): exit $$status after $$(( $$(date +%s) - start )) s, $(4) expected" | tee result.txt; \
	  test $$status -eq $(4) || { tail -20 eqcheck.out; exit 1; }
endef

# --------------------------------------------------------------------
# Targets
# --------------------------------------------------------------------

# MUTANT_<n>_SED puts another script in the place of the mutant's, to
# see the proof fail on a known fault.
define mutant_targets
MUTANT_$(1)_SED ?= tools/mutant_$(1).sed

mutant_$(1):
	$$(call mutant_run,$(1),mutant_$(1),$$(MUTANT_$(1)_SED),0)

mutant_$(1)_fault:
	$$(call mutant_run,$(1),mutant_$(1)_fault,tools/mutant_$(1)_fault.sed,1)
endef

$(foreach m,$(MUTANTS),$(eval $(call mutant_targets,$(m))))
