# ====================================================================
# scan_check.mk  Scan shift check of the final netlist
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
