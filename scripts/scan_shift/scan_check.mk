# ====================================================================
# scan_check.mk  Scan shift and capture checks of the final netlist
# ====================================================================

# The checked netlist, the cell models and the simulation commands come
# from equivalence.mk, which must be included first.
ifndef NETLIST_DIR
$(error scan_check.mk needs tools/equivalence.mk included ahead of it)
endif

SCAN_DIR     := $(NETCHECK)/scan
SCAN_REPORT  ?= $(REPORTS)/scan_chains.txt
SCAN_HARNESS := scripts/scan_shift/shift_harness.cpp

# SCAN_NETLIST puts another netlist in the place of the checked one,
# to see the check fail on a known fault.
SCAN_NETLIST ?= $(NETLIST_DIR)/cpmd.v

.PHONY: scan_check

# --------------------------------------------------------------------
# Trace, build and shift
# --------------------------------------------------------------------

# Chains 0 to 14 run on core_clk and chain 15 on pclk. Lengths and
# clocks must match the stitching step's own table, and no chain may
# end on the first stage behind a reset port or another clock.
#
# The program is built again only when one of its sources changes.
scan_check: $(NETLIST_DIR)/cpmd.v $(MODELS_DIR)/cells.v
	@$(call netcheck_title,scan_check,$(SCAN_NETLIST),$(NETLIST_DIR)/cpmd.v)
	@mkdir -p $(SCAN_DIR)
	@start=$$(date +%s); \
	python3 scripts/scan_shift/trace_chains.py $(SCAN_NETLIST) $(addprefix --lib ,$(CELL_LIBS) $(SRAM_LIBS)) \
	  --chains 16 --clock core_clk=0-14 --clock pclk=15 --report $(SCAN_REPORT) \
	  --asynchronous core_rst_n --asynchronous presetn --out $(SCAN_DIR)/chains.txt \
	  > $(SCAN_DIR)/trace.log 2>&1 || { tail -20 $(SCAN_DIR)/trace.log; echo "scan_check: FAIL in the trace"; exit 1; }; \
	tail -1 $(SCAN_DIR)/trace.log; \
	sources="$(abspath $(CELL_MODELS) $(MEMORY_MODELS) $(SCAN_HARNESS)) $$(realpath $(SCAN_NETLIST))"; \
	key=$$(cat $$sources | sha256sum | cut -d' ' -f1); \
	if [ -x $(SCAN_DIR)/obj/Vcpmd ] && [ "$$(cat $(SCAN_DIR)/obj.key 2>/dev/null)" = "$$key" ]; then \
	  echo "scan_check: program as built before"; \
	else \
	  rm -rf $(SCAN_DIR)/obj $(SCAN_DIR)/obj.key; \
	  $(call sim_program,$(SCAN_DIR)/obj,$$sources); \
	  echo "$$key" > $(SCAN_DIR)/obj.key; \
	  echo "scan_check: program built after $$(( $$(date +%s) - start )) s"; \
	fi; \
	$(SCAN_DIR)/obj/Vcpmd +chains=$(SCAN_DIR)/chains.txt $(SIM_PROGRAM_ARGS) > $(SCAN_DIR)/shift.log 2>&1 \
	  && status=0 || status=$$?; \
	cat $(SCAN_DIR)/shift.log; \
	echo "scan_check: exit $$status after $$(( $$(date +%s) - start )) s" | tee $(SCAN_DIR)/result.txt; \
	test $$status -eq 0 && grep -q "^SCAN PASS" $(SCAN_DIR)/shift.log

# --------------------------------------------------------------------
# Capture through the clock gates
# --------------------------------------------------------------------

CAPTURE_DIR     := $(NETCHECK)/capture
CAPTURE_HARNESS := scripts/scan_shift/capture_harness.cpp
CAPTURE_NETLIST ?= $(SCAN_NETLIST)
CAPTURE_WALL_S  ?= 1800

# Input levels in the capture cycle. The harness holds the same levels
# and every other data input low.
CAPTURE_HOLD := test_mode=1 scan_en=0 core_rst_n=1 presetn=1

.PHONY: scan_capture

# For every clock gate with scan flops behind it, a load that sets its
# enable low (A) and one that differs in a single bit and sets it high
# (B) are captured once each. In A every flop behind the gate must keep
# its load, in B at least one must take new data.
scan_capture: $(NETLIST_DIR)/cpmd.v $(MODELS_DIR)/cells.v
	@$(call netcheck_title,scan_capture,$(CAPTURE_NETLIST),$(NETLIST_DIR)/cpmd.v)
	@mkdir -p $(CAPTURE_DIR)
	@rm -f $(CAPTURE_DIR)/result.txt $(CAPTURE_DIR)/capture.log $(CAPTURE_DIR)/patterns.txt
	@start=$$(date +%s); \
	timeout $(CAPTURE_WALL_S) python3 scripts/scan_shift/capture_patterns.py $(CAPTURE_NETLIST) \
	  $(addprefix --lib ,$(CELL_LIBS) $(SRAM_LIBS)) --chains 16 $(addprefix --hold ,$(CAPTURE_HOLD)) \
	  --out $(CAPTURE_DIR)/chains.txt --patterns $(CAPTURE_DIR)/patterns.txt \
	  > $(CAPTURE_DIR)/patterns.log 2>&1 || { status=$$?; tail -20 $(CAPTURE_DIR)/patterns.log; \
	  echo "scan_capture: FAIL in the pattern search, exit $$status"; exit 1; }; \
	cat $(CAPTURE_DIR)/patterns.log; \
	sources="$(abspath $(CELL_MODELS) $(MEMORY_MODELS) $(CAPTURE_HARNESS)) $$(realpath $(CAPTURE_NETLIST))"; \
	key=$$(cat $$sources | sha256sum | cut -d' ' -f1); \
	if [ -x $(CAPTURE_DIR)/obj/Vcpmd ] && [ "$$(cat $(CAPTURE_DIR)/obj.key 2>/dev/null)" = "$$key" ]; then \
	  echo "scan_capture: program as built before"; \
	else \
	  rm -rf $(CAPTURE_DIR)/obj $(CAPTURE_DIR)/obj.key; \
	  $(call sim_program,$(CAPTURE_DIR)/obj,$$sources); \
	  echo "$$key" > $(CAPTURE_DIR)/obj.key; \
	  echo "scan_capture: program built after $$(( $$(date +%s) - start )) s"; \
	fi; \
	timeout $(CAPTURE_WALL_S) $(CAPTURE_DIR)/obj/Vcpmd +chains=$(CAPTURE_DIR)/chains.txt \
	  +patterns=$(CAPTURE_DIR)/patterns.txt $(SIM_PROGRAM_ARGS) > $(CAPTURE_DIR)/capture.log 2>&1 \
	  && status=0 || status=$$?; \
	cat $(CAPTURE_DIR)/capture.log; \
	echo "scan_capture: exit $$status after $$(( $$(date +%s) - start )) s" | tee $(CAPTURE_DIR)/result.txt; \
	test $$status -eq 0 && grep -q "^CAPTURE PASS" $(CAPTURE_DIR)/capture.log
