# ====================================================================
# status.mk  Patched copy of release 1.3, its synthesis and bench
# ====================================================================

# --------------------------------------------------------------------
# Folders and settings
# --------------------------------------------------------------------

STATUS         := $(BUILD)/status
STATUS_SRC     := $(STATUS)/src
STATUS_SYNTH   := $(STATUS)/synth
STATUS_SIM_DIR := $(STATUS)/sim
STATUS_PATCHES := $(wildcard eco/rtl.patch eco/tb.patch eco/model.patch)
STATUS_THREADS ?= 4
STATUS_TIMEOUT ?= 600
POPPY          ?= poppy

# Runs of the patched bench that read STATUS bit 3 through a core
# reset and an APB reset
STATUS_RUNS ?= core_reset apb_reset

# STATUS_SIM_RTL puts another RTL folder in the place of the patched
# one, to see the bench fail on a known fault (rtl, the unpatched RTL).
STATUS_SIM_RTL ?= $(STATUS_SRC)/rtl

STATUS_RTL := $(patsubst rtl/%,$(STATUS_SRC)/rtl/%,$(RTL_FILES))

.PHONY: status_copy status_synth status_sim $(addprefix status_sim_,$(STATUS_RUNS))

# --------------------------------------------------------------------
# Patched copy
# --------------------------------------------------------------------

STATUS_COPY_INPUTS := $(sort $(wildcard rtl/*.sv rtl/mem/* tb/*.sv tb/unit/*.sv model/*.sv)) \
                      design.json $(STATUS_PATCHES) tools/status.mk
STATUS_COPY_KEY    := $(call content_key,status_copy,$(STATUS_COPY_INPUTS),$(STATUS_COPY_INPUTS))

status_copy: $(STATUS_SRC)/design.json

# A hunk that needs fuzz to apply fails, so that a landing which moves
# the patched lines is seen here and not in a quietly shifted copy.
# The key of the patched RTL is replaced only when that RTL changes, so
# that a bench edit does not synthesize it again.
$(STATUS_SRC)/design.json: $(STATUS_COPY_KEY)
	@test -n "$(STATUS_PATCHES)" || { echo "status_copy: FAIL no patch in eco/"; exit 1; }
	@rm -rf $(STATUS_SRC)
	@mkdir -p $(STATUS_SRC)
	@cp -r rtl tb model $(STATUS_SRC)/
	@for patch in $(STATUS_PATCHES); do \
	  patch -p1 -d $(STATUS_SRC) --forward --batch --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	    < $$patch > $(STATUS).$$(basename $$patch).log 2>&1 || \
	    { cat $(STATUS).$$(basename $$patch).log; echo "status_copy: FAIL $$patch does not apply cleanly"; \
	      rm -rf $(STATUS_SRC); exit 1; }; \
	  echo "status_copy: $$patch applied"; \
	done
	@python3 -c 'import json, sys; \
	  prefix = sys.argv[1]; \
	  moved = lambda path: prefix + "/" + path if path.split("/")[0] in ("rtl", "tb", "model") else path; \
	  design = json.load(open("design.json")); \
	  design["files"] = [moved(path) for path in design["files"]]; \
	  design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]; \
	  design["model"] = moved(design["model"]); \
	  json.dump(design, open(sys.argv[2], "w"), indent=2)' $(STATUS_SRC) $@.new
	@cat $(STATUS_RTL) | sha256sum > $(STATUS)/rtl.key.new
	@cmp -s $(STATUS)/rtl.key.new $(STATUS)/rtl.key && rm $(STATUS)/rtl.key.new || mv $(STATUS)/rtl.key.new $(STATUS)/rtl.key
	@mv $@.new $@

$(STATUS)/rtl.key: $(STATUS_SRC)/design.json

# --------------------------------------------------------------------
# Patched synthesis
# --------------------------------------------------------------------

# The same script and settings as the base synthesis, with the stages
# kept as the equivalence flow takes them from the base.
STATUS_SYNTH_KEY := $(call content_key,status_synth,$(SDC_FILES) tools/synth.tcl tools/equiv_stages.tcl tools/tools.mk,$(DONT_USE) $(CLOCK_GATE_CELL) $(CLOCK_GATE_BITS))

status_synth: $(STATUS_SYNTH)/cpmd.v

$(STATUS_SYNTH)/cpmd.v: $(STATUS)/rtl.key $(STATUS_SYNTH_KEY)
	rm -rf $(STATUS_SYNTH)
	mkdir -p $(STATUS_SYNTH)
	$(call synth_env,$(STATUS_SYNTH),$(STATUS_RTL),$(FUNC_SDC)) SYNTH_STAGES=$(abspath $(STATUS_SYNTH))/stages \
	  $(GATESYN) tools/equiv_stages.tcl > $(STATUS_SYNTH)/synth.log 2>&1 || \
	  { tail -20 $(STATUS_SYNTH)/synth.log; exit 1; }
	test -f $(STATUS_SYNTH)/stages/ladder.txt || { echo "status_synth: FAIL no stages written"; exit 1; }
	python3 scripts/check_vt.py $@
	@awk '$$NF == "cells" {print "status_synth: " $$1 " cells with the macros"}' $(STATUS_SYNTH)/cells.rpt

# --------------------------------------------------------------------
# Patched bench
# --------------------------------------------------------------------

STATUS_ICG_MODEL := $(ASAP7_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

status_sim: $(addprefix status_sim_,$(STATUS_RUNS))

# The bench files and time scale come from the copy's design.json. A
# run passes only with exit 0 and BENCH PASS as its last bench line.
$(addprefix status_sim_,$(STATUS_RUNS)): status_sim_%: $(STATUS_SRC)/design.json
	@mkdir -p $(STATUS_SIM_DIR)
	@bench=$$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $<); \
	  timescale=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["timescale"])' $<); \
	  rtl="$(STATUS_SIM_RTL)/cpmd_pkg.sv $$(ls $(STATUS_SIM_RTL)/*.sv | grep -v '/cpmd_pkg.sv$$') \
	       $$(ls $(STATUS_SIM_RTL)/mem/fakeram*.v) $(STATUS_ICG_MODEL)"; \
	  start=$$(date +%s); \
	  { timeout $(STATUS_TIMEOUT) $(POPPY) sim $$rtl $$bench --top cpmd_tb --threads $(STATUS_THREADS) \
	      --timescale $$timescale +test=$* > $(STATUS_SIM_DIR)/$*.log 2>&1 && status=0 || status=$$?; }; \
	  last=$$(grep "^BENCH" $(STATUS_SIM_DIR)/$*.log | tail -1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then verdict=PASS; else verdict=FAIL; fi; \
	  echo "$$verdict status_sim_$*: $(STATUS_SIM_RTL), exit $$status after $$(( $$(date +%s) - start )) s" \
	    | tee $(STATUS_SIM_DIR)/$*.txt; \
	  grep -h "STATUS bit 3 read [0-9]* times" $(STATUS_SIM_DIR)/$*.log | sed 's/^/    /'; \
	  test $$verdict = PASS || { grep -h -m 8 "BENCH ERROR\|BENCH FAIL\|^ERROR\|Error\|error:" $(STATUS_SIM_DIR)/$*.log | sed 's/^/    /'; exit 1; }
