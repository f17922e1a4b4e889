# ====================================================================
# gating.mk  Clock gate checks of the RTL in simulation
# ====================================================================

# --------------------------------------------------------------------
# Settings
# --------------------------------------------------------------------

POPPY          ?= poppy
GATING_DIR     ?= $(BUILD)/gating
GATING_THREADS ?= 4
GATING_JOBS    ?= 3
GATING_TIMEOUT ?= 900

# GATING_RTL_DIR and GATING_REEST_BENCH put copies in the place of rtl/
# and of the unit bench, to see the checks fail on a known fault.
GATING_RTL_DIR     ?= rtl
GATING_REEST_BENCH ?= tb/unit/cpmd_reestimator_tb.sv
GATING_CHECKS      := tb/unit/cpmd_gate_checks.sv
GATING_ICG_MODEL   := $(ASAP7_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

GATING_RTL := $(GATING_RTL_DIR)/cpmd_pkg.sv \
              $(filter-out %/cpmd_pkg.sv,$(wildcard $(GATING_RTL_DIR)/*.sv)) \
              $(wildcard $(GATING_RTL_DIR)/mem/fakeram*.v) $(GATING_ICG_MODEL)

# Bench files, time scale and runs as design.json lists them
gating_bench_field = $(shell python3 -c 'import json; v = json.load(open("design.json"))["bench"]["$(1)"]; \
                print(" ".join(v) if isinstance(v, list) else v)')

GATING_BENCH_FILES := $(call gating_bench_field,files)
GATING_TIMESCALE   := $(call gating_bench_field,timescale)
GATING_TESTS       := $(patsubst +test=%,%,$(call gating_bench_field,plusargs))

# Runs repeated with every gate forced open, for the port trace
GATING_OPEN_TESTS := workload slow_decoder

GATING_SIMS     := $(addprefix gating_bench_,$(GATING_TESTS)) $(addprefix gating_open_,$(GATING_OPEN_TESTS)) \
                   gating_unit_reestimator gating_unit_engine
GATING_COMPARES := $(addprefix gating_compare_,$(GATING_OPEN_TESTS))
GATING_RESULTS  := $(patsubst gating_%,%,$(GATING_SIMS) $(GATING_COMPARES))

.PHONY: gate_check gating_always

# --------------------------------------------------------------------
# One simulation
# --------------------------------------------------------------------

# $(1) run name, $(2) top, $(3) sources, $(4) plusargs, $(5) lines that
# must appear in the log, with + for each space. A run passes only with
# exit 0 and every one of those lines.
gating_sim = mkdir -p $(GATING_DIR) && start=$$(date +%s) && \
  { timeout $(GATING_TIMEOUT) $(POPPY) sim $(3) --top $(2) --threads $(GATING_THREADS) \
      --timescale $(GATING_TIMESCALE) $(4) > $(GATING_DIR)/$(1).log 2>&1 && status=0 || status=$$?; } ; \
  missing=""; \
  for line in $(5); do grep -qx "$$(echo $$line | tr + ' ')" $(GATING_DIR)/$(1).log || missing="$$missing $$line"; done; \
  if [ $$status -eq 0 ] && [ -z "$$missing" ]; then verdict=PASS; else verdict=FAIL; fi; \
  echo "$$verdict $(1): exit $$status after $$(( $$(date +%s) - start )) s$${missing:+, missing$$missing}" \
    | tee $(GATING_DIR)/$(1).txt; \
  grep -h "^GATE unit\|^GATE gates\|^GATE macros\|^gate:" $(GATING_DIR)/$(1).log | sed 's/^/    /'; \
  test $$verdict = PASS || { grep -h -m 8 "ERROR\|Error\|error:\|FAIL" $(GATING_DIR)/$(1).log | sed 's/^/    /'; exit 1; }

gating_sources := $(GATING_RTL) $(GATING_CHECKS) $(GATING_BENCH_FILES)

# --------------------------------------------------------------------
# Runs
# --------------------------------------------------------------------

gating_bench_%: gating_always
	@$(call gating_sim,bench_$*,cpmd_tb,$(gating_sources),+test=$* \
	  $(if $(filter $*,$(GATING_OPEN_TESTS)),+gate_trace=$(GATING_DIR)/$*_gated.trace),BENCH+PASS GATE+PASS)

gating_open_%: gating_always
	@$(call gating_sim,open_$*,cpmd_tb,$(gating_sources),+test=$* +gates_open \
	  +gate_trace=$(GATING_DIR)/$*_open.trace,BENCH+PASS GATE+OPEN+PASS)

# The trace of a gated run must equal that of the same run with every
# gate open, line for line, and must not be empty. The compare reads the
# traces of runs made before it, whatever their verdicts.
gating_compare_%: gating_always
	@gated=$(GATING_DIR)/$*_gated.trace; open=$(GATING_DIR)/$*_open.trace; \
	if [ ! -s $$gated ] || [ ! -s $$open ]; then \
	  echo "FAIL compare_$*: a trace is missing or empty" | tee $(GATING_DIR)/compare_$*.txt; exit 1; fi; \
	if diff -q $$gated $$open > /dev/null; then \
	  echo "PASS compare_$*: $$(wc -l < $$gated) trace lines equal" | tee $(GATING_DIR)/compare_$*.txt; \
	else \
	  echo "FAIL compare_$*: the port traces differ" | tee $(GATING_DIR)/compare_$*.txt; \
	  diff $$gated $$open | head -6 | sed 's/^/    /'; exit 1; fi

# The re-estimator alone, its gate enable as at the block top
gating_unit_reestimator: gating_always
	@$(call gating_sim,unit_reestimator,cpmd_reestimator_tb,$(GATING_RTL) $(GATING_REEST_BENCH),,UNIT+PASS+cpmd_reestimator)

# The engines alone under bursts of stall, behind a gate of the bench's
# own, for the read holds that follow the gate's enable
gating_unit_engine: gating_always
	@$(call gating_sim,unit_engine,cpmd_engine_tb,$(GATING_RTL) model/cpmd_model_pkg.sv model/cpmd_wavegen_pkg.sv tb/unit/cpmd_engine_tb.sv,,UNIT+PASS)

gating_always:

# --------------------------------------------------------------------
# Every check
# --------------------------------------------------------------------

# Every run goes to its end, GATING_JOBS at a time, and the target
# fails on any failed or missing result.
gate_check:
	@rm -rf $(GATING_DIR) && mkdir -p $(GATING_DIR)
	@echo "gate_check: $(words $(GATING_RESULTS)) results, $(GATING_JOBS) runs at a time on $(GATING_THREADS) threads each"
	@$(MAKE) --no-print-directory -k -j $(GATING_JOBS) $(GATING_SIMS) > $(GATING_DIR)/runs.log 2>&1; \
	  $(MAKE) --no-print-directory -k $(GATING_COMPARES) >> $(GATING_DIR)/runs.log 2>&1; \
	  grep -v "^make" $(GATING_DIR)/runs.log; \
	  passed=0; failed=0; \
	  for run in $(GATING_RESULTS); do \
	    if grep -q "^PASS " $(GATING_DIR)/$$run.txt 2>/dev/null; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "gate_check: FAIL $$run"; fi; \
	  done; \
	  echo "gate_check: $$passed passed, $$failed failed" | tee $(GATING_DIR)/summary.txt; \
	  test $$failed -eq 0
