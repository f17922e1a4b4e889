# ====================================================================
# equivalence.mk  Checked netlist, its proof and its simulation models
# ====================================================================

# --------------------------------------------------------------------
# Folders and settings
# --------------------------------------------------------------------

# The equivalence checker refuses a path through a link, and build is
# one on the developers' machines, so the folders are taken real.
NETCHECK         := $(shell mkdir -p $(BUILD)/netcheck && cd $(BUILD)/netcheck && pwd -P)
NETCHECK_THREADS ?= 4
NETCHECK_FROM    ?= layout
EQUIV_WALL_S     ?= 1800
EQCHECK          ?= eqcheck
POPPY            ?= poppy

NETLIST_DIR := $(NETCHECK)/netlist
STAGES_DIR  := $(NETCHECK)/stages
EQUIV_DIR   := $(NETCHECK)/equiv
MODELS_DIR  := $(NETCHECK)/models

# Layout stages in flow order. The last one that is not older than the
# one before it, nor than the netlist handed to layout, is the final.
LAYOUT_STAGES ?= $(RESULTS)/3_place.odb $(RESULTS)/4_cts.odb $(RESULTS)/5_route.odb \
                 $(RESULTS)/6_final.odb $(BUILD)/eco/cpmd.odb $(BUILD)/final/cpmd.def

# The synthesized netlist alone is checked with NETCHECK_FROM=synth,
# before any layout stage exists.
ifeq ($(NETCHECK_FROM),synth)
NETCHECK_BASE := $(SYNTH)/cpmd.v
else ifeq ($(NETCHECK_FROM),layout)
NETCHECK_BASE := $(RESULTS)/1_2_yosys.v
else
$(error NETCHECK_FROM is $(NETCHECK_FROM), not layout or synth)
endif

.PHONY: equiv final_netlist cell_models FORCE
FORCE:

# The netlist that a check reads, and the stage that it came from
netcheck_title = if [ "$(abspath $(2))" = "$(abspath $(3))" ]; then \
                   echo "$(1): $$(cut -d' ' -f1 $(NETLIST_DIR)/source)"; \
                 else echo "$(1): $(2), in place of the checked netlist"; fi

# --------------------------------------------------------------------
# Checked netlist
# --------------------------------------------------------------------

final_netlist: $(NETLIST_DIR)/cpmd.v

# Written again only when the chosen netlist changes, so that the
# checks behind it keep their builds.
$(NETLIST_DIR)/cpmd.v: FORCE
	@mkdir -p $(NETLIST_DIR)
	@test -f $(NETCHECK_BASE) || { echo "final_netlist: FAIL no $(NETCHECK_BASE)"; exit 1; }
	@source=$(NETCHECK_BASE); \
	if [ "$(NETCHECK_FROM)" = layout ]; then \
	  source=""; last=$(NETCHECK_BASE); \
	  for stage in $(LAYOUT_STAGES); do \
	    if [ -f $$stage ] && [ ! $$stage -ot $$last ]; then source=$$stage; last=$$stage; fi; \
	  done; \
	  if [ -z "$$source" ]; then \
	    echo "final_netlist: FAIL none of the layout stages exists and is newer than $(NETCHECK_BASE)"; exit 1; fi; \
	fi; \
	stamp="$$(realpath $$source) $$(stat -c %Y $$source)"; \
	if [ -f $@ ] && [ -f $(NETLIST_DIR)/source ] && [ "$$(cat $(NETLIST_DIR)/source)" = "$$stamp" ]; then \
	  echo "final_netlist: $$source, as written before"; exit 0; fi; \
	echo "final_netlist: writing the netlists of $$source"; \
	rm -f $(NETLIST_DIR)/source; \
	NETLIST_LAYOUT=$$(realpath $$source) NETLIST_LEFS="$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS)" \
	  NETLIST_FULL=$(NETLIST_DIR)/cpmd.v.new NETLIST_FUNC=$(NETLIST_DIR)/cpmd_func.v \
	  $(LAYPNR) -exit -no_init -threads $(NETCHECK_THREADS) tools/final_netlist.tcl > $(NETLIST_DIR)/netlist.log 2>&1 || \
	  { tail -20 $(NETLIST_DIR)/netlist.log; exit 1; }; \
	mv $(NETLIST_DIR)/cpmd.v.new $@; \
	echo "$$stamp" > $(NETLIST_DIR)/source

# --------------------------------------------------------------------
# Synthesis stages
# --------------------------------------------------------------------

# The stages come from the flow's synthesis where it kept them, else
# from a second run of the same script. Either way they must belong to
# exactly the netlist that the checked one started from.
$(STAGES_DIR)/ladder.txt: FORCE
	@if [ -f $@ ] && cmp -s $(STAGES_DIR)/cpmd.v $(NETCHECK_BASE); then \
	  echo "stages: as built before"; exit 0; fi; \
	rm -rf $(STAGES_DIR) $(NETCHECK)/synth; \
	if [ -f $(SYNTH)/stages/ladder.txt ] && [ ! $(SYNTH)/stages/ladder.txt -ot $(SYNTH)/cpmd.v ] && \
	   cmp -s $(SYNTH)/cpmd.v $(NETCHECK_BASE); then \
	  echo "stages: from the flow's synthesis"; \
	  cp -r $(SYNTH)/stages $(STAGES_DIR) && cp $(SYNTH)/cpmd.v $(STAGES_DIR)/cpmd.v; \
	else \
	  echo "stages: synthesis again with its stages kept"; \
	  mkdir -p $(NETCHECK)/synth; \
	  $(call synth_env,$(NETCHECK)/synth,$(RTL_FILES),$(FUNC_SDC)) \
	    SYNTH_THREADS=$(NETCHECK_THREADS) SYNTH_STAGES=$(STAGES_DIR) \
	    $(GATESYN) tools/equiv_stages.tcl > $(NETCHECK)/synth/synth.log 2>&1 || \
	    { tail -20 $(NETCHECK)/synth/synth.log; exit 1; }; \
	  cmp -s $(NETCHECK)/synth/cpmd.v $(NETCHECK_BASE) || \
	    { echo "stages: FAIL the synthesis of the current RTL differs from $(NETCHECK_BASE)"; exit 1; }; \
	  cp $(NETCHECK)/synth/cpmd.v $(STAGES_DIR)/cpmd.v; \
	fi

# --------------------------------------------------------------------
# Reference
# --------------------------------------------------------------------

# scan_out is tied low in the RTL and left out of both sides.
$(EQUIV_DIR)/ref.v: $(RTL_FILES) tools/equivalence.mk
	@mkdir -p $(EQUIV_DIR)
	@echo "reference: $(words $(RTL_FILES)) RTL files"
	@$(GATESYN) ref --top cpmd $(addprefix --lib ,$(CELL_LIBS) $(SRAM_LIBS)) --remove-port scan_out \
	  --threads $(NETCHECK_THREADS) --findings $(EQUIV_DIR)/ref.findings -o $@ $(RTL_FILES) \
	  > $(EQUIV_DIR)/ref.log 2>&1 || { rm -f $@; tail -20 $(EQUIV_DIR)/ref.log; exit 1; }

# --------------------------------------------------------------------
# Proof
# --------------------------------------------------------------------

equiv_comma := ,
equiv_empty :=
equiv_space := $(equiv_empty) $(equiv_empty)
EQUIV_LIBERTY := $(subst $(equiv_space),$(equiv_comma)$(equiv_space),$(foreach lib,$(CELL_LIBS) $(SRAM_LIBS),'$(lib)'))

# The checker takes no input in its own folder, so the inputs go one
# folder below the run. EQUIV_NETLIST puts another netlist in the
# place of the checked one, to see the proof fail on a known fault.
EQUIV_NETLIST ?= $(NETLIST_DIR)/cpmd_func.v

equiv: $(NETLIST_DIR)/cpmd.v $(STAGES_DIR)/ladder.txt $(EQUIV_DIR)/ref.v
	@rm -rf $(EQUIV_DIR)/run
	@mkdir -p $(EQUIV_DIR)/run/in
	@cp $(EQUIV_NETLIST) $(EQUIV_DIR)/run/in/layout.v
	@cp $(EQUIV_DIR)/ref.v $(EQUIV_DIR)/ref.v.boxes $(EQUIV_DIR)/run/in/
	@cp -al $(STAGES_DIR) $(EQUIV_DIR)/run/in/stages
	@sed -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" -e "s|@THREADS@|$(NETCHECK_THREADS)|" \
	    -e "s|@WALL@|$(EQUIV_WALL_S)|" tools/equivalence.yaml > $(EQUIV_DIR)/run/job.yaml
	@$(call netcheck_title,equiv,$(EQUIV_NETLIST),$(NETLIST_DIR)/cpmd_func.v)
	@cd $(EQUIV_DIR)/run && start=$$(date +%s) && \
	  { $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; status=$$?; } ; \
	  grep -h "Verdict" eqcheck.out | tail -1; \
	  echo "equiv: exit $$status after $$(( $$(date +%s) - start )) s" | tee result.txt; \
	  test $$status -eq 0 || { tail -20 eqcheck.out; exit 1; }

# --------------------------------------------------------------------
# Simulation models
# --------------------------------------------------------------------

# Clock gates get no model from the Liberty views, so the one in use
# comes from the project's own file beside them.
CELL_MODELS   := $(MODELS_DIR)/cells.v scripts/scan_shift/extra_cells.v
MEMORY_MODELS := $(wildcard rtl/mem/fakeram*.v)

cell_models: $(MODELS_DIR)/cells.v

$(MODELS_DIR)/cells.v: tools/tools.mk
	@mkdir -p $(MODELS_DIR)
	@$(GATESYN) models $(addprefix --lib ,$(CELL_LIBS)) -o $@.new > $(MODELS_DIR)/models.log 2>&1 || \
	  { tail -20 $(MODELS_DIR)/models.log; exit 1; }
	@mv $@.new $@

# A netlist with a C++ harness as one program, built in the folder $(1)
# from the sources $(2). Its registers start from a random state.
sim_program = $(POPPY) verilate --cc --exe --build -j $(NETCHECK_THREADS) --top-module cpmd -Mdir $(1) \
              --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style $(2) > $(1).log 2>&1 || \
              { tail -30 $(1).log; exit 1; }
SIM_PROGRAM_ARGS := +verilator+rand+reset+2 +verilator+seed+7
