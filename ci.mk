# ====================================================================
# ci.mk  Continuous integration targets of cpmd
# ====================================================================

SIGNOFF_CONFIG := signoff/cpmd.toml
SIGNOFF_OUT    := build/signoff
CI_CORES       ?= 6

.PHONY: ci ci-layout ci-function ci-early ci-gate ci-checks ci-pins

# The RTL checks and the layout run side by side, the flow on THREADS
# cores and sign-off on CI_CORES. After the flow every later step runs
# even where one before it failed, so that one run shows every miss.
ci:
	$(MAKE) --no-print-directory -j 2 ci-function ci-layout

ci-layout:
	$(MAKE) --no-print-directory -j 1 ci-flow
	$(MAKE) --no-print-directory -j 1 -k ci-gate equiv ci-early ci-checks ci-pins \
	  GATE_DB=$(ECO)/cpmd.odb GATE_SPEF=$(ECO)/cpmd.spef \
	  GATE_DRC=$$(test -f $(ECO)/eco_drc.rpt && echo $(ECO)/eco_drc.rpt || echo $(GATE_DRC))

# --------------------------------------------------------------------
# Bench, coverage, mutants and gate checks on the RTL
# --------------------------------------------------------------------

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants \
	  -j $(CI_CORES) --out $(SIGNOFF_OUT)/ci-function
	$(MAKE) --no-print-directory gate_check GATING_JOBS=2

# --------------------------------------------------------------------
# Constraints and taps on the placed layout
# --------------------------------------------------------------------

ci-early: $(BUILD)/3_place.def
	signoff run $(SIGNOFF_CONFIG) --early $< \
	  -j $(CI_CORES) --out $(SIGNOFF_OUT)/ci-early

# --------------------------------------------------------------------
# Gate on the routed layout
# --------------------------------------------------------------------

# The gate reads what the flow left and builds nothing, so it fails
# where a database or report is missing. In CI it takes the ECO's
# database and extraction, and the ECO's DRC report where the ECO
# routed anything, else the router's. Without GATE_DB it takes
# 6_final.odb with its extraction when that is the newer, else
# 5_route.odb, which it extracts. It times each mode and corner in a
# session of its own, GATE_JOBS at a time.
GATE_DIR       ?= $(BUILD)/gate
GATE_DB        ?=
GATE_SPEF      ?=
GATE_DRC       ?= $(REPORTS)/5_route_drc.rpt
GATE_PENDING   ?= signoff/pending
GATE_FUNC_SDC  ?= constraints/cpmd_func.sdc
GATE_SHIFT_SDC ?= constraints/cpmd_shift.sdc
GATE_JOBS      ?= 4

ci-gate:
	@mkdir -p $(GATE_DIR)
	@rm -f $(GATE_DIR)/summary.txt
	@GATE_DIR=$(abspath $(GATE_DIR)) GATE_RESULTS=$(abspath $(RESULTS)) \
	  GATE_DB=$(if $(GATE_DB),$(abspath $(GATE_DB))) GATE_SPEF=$(if $(GATE_SPEF),$(abspath $(GATE_SPEF))) \
	  GATE_DRC=$(abspath $(GATE_DRC)) \
	  GATE_PENDING=$(abspath $(GATE_PENDING)) GATE_JOBS=$(GATE_JOBS) \
	  GATE_FUNC_SDC=$(abspath $(GATE_FUNC_SDC)) GATE_SHIFT_SDC=$(abspath $(GATE_SHIFT_SDC)) \
	  GATE_SLOW_LIBS="$(LIBS_slow)" GATE_FAST_LIBS="$(LIBS_fast)" GATE_PLATFORM=$(ASAP7_DIR) \
	  $(call run_layout_tcl,scripts/ci_gate.tcl) > $(GATE_DIR)/gate.log 2>&1 && status=0 || status=$$?; \
	  grep "^ci_gate: " $(GATE_DIR)/gate.log; \
	  if [ $$status -ne 0 ] || ! grep -q "^PASS  gate " $(GATE_DIR)/summary.txt 2>/dev/null; then \
	    grep -Eq "^ci_gate: (PASS|FAIL)  gate " $(GATE_DIR)/gate.log || tail -20 $(GATE_DIR)/gate.log; \
	    echo "ci-gate: FAIL, exit $$status, see $(GATE_DIR)"; exit 1; fi

# --------------------------------------------------------------------
# Own checks of the layout and the netlist
# --------------------------------------------------------------------

ci-checks: check scan_check scan_capture reset_check

# The flow stops at the ECO, so its DEF and the committed LEF are held
# to the pin plan. A missing DEF fails, as the gate does.
ci-pins:
	$(call check_pin_files,$(ECO)/cpmd.def,views/cpmd.lef)
