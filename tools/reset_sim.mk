# ====================================================================
# reset_sim.mk  Four-state reset check of the RTL and the netlist
# ====================================================================

# The checked netlist and the cell models come from equivalence.mk,
# which must be included first.
ifndef NETLIST_DIR
$(error reset_sim.mk needs tools/equivalence.mk included ahead of it)
endif

RESET_DIR     := $(NETCHECK)/reset
RESET_BENCH   := tb/cpmd_reset_tb.sv
KIT_SEQ_MODEL := $(ASAP7_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# RESET_NETLIST puts another netlist in the place of the checked one,
# to see the check fail on a known fault.
RESET_NETLIST ?= $(NETLIST_DIR)/cpmd.v

.PHONY: reset_check reset_rtl reset_netlist

reset_check: reset_rtl reset_netlist

# Registers and memories start at x, the simulator's own start in four
# states, so the runs take no start option. A run passes only on its
# own PASS line with exit 0.
reset_sim = mkdir -p $(RESET_DIR) && start=$$(date +%s) && \
  { $(POPPY) sim $(2) $(RESET_BENCH) --top cpmd_reset_tb --threads $(NETCHECK_THREADS) -nospecify \
      > $(RESET_DIR)/$(1).log 2>&1 && status=0 || status=$$?; } && \
  grep -h "^RESET" $(RESET_DIR)/$(1).log | tail -12; \
  echo "reset_$(1): exit $$status after $$(( $$(date +%s) - start )) s" | tee $(RESET_DIR)/$(1).txt; \
  grep -q "^RESET PASS" $(RESET_DIR)/$(1).log && test $$status -eq 0 || { tail -5 $(RESET_DIR)/$(1).log; exit 1; }

# The RTL instantiates the kit's clock gate, whose model is read from
# the kit.
reset_rtl:
	@echo "reset_rtl: $(words $(RTL_FILES)) RTL files"
	@$(call reset_sim,rtl,$(RTL_FILES) $(MEMORY_MODELS) $(KIT_SEQ_MODEL))

reset_netlist: $(NETLIST_DIR)/cpmd.v $(MODELS_DIR)/cells.v
	@$(call netcheck_title,reset_netlist,$(RESET_NETLIST),$(NETLIST_DIR)/cpmd.v)
	@$(call reset_sim,netlist,$(CELL_MODELS) $(MEMORY_MODELS) $(RESET_NETLIST))
