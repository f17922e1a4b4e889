# ====================================================================
# eco_checks.mk  Own checks of the release 1.3 metal ECO
# ====================================================================

# The checked netlist, the proof's job and the reset macro come from
# equivalence.mk and reset_sim.mk, the patched copy from status.mk and
# the ECO's outputs from metal_eco.mk, all included ahead of this file.
ifndef STATUS_SYNTH
$(error eco_checks.mk needs tools/status.mk included ahead of it)
endif
ifndef METAL_ECO
$(error eco_checks.mk needs flow/metal_eco.mk included ahead of it)
endif

# --------------------------------------------------------------------
# Folders and settings
# --------------------------------------------------------------------

# Real paths, because the equivalence checker refuses a link.
ECO_NETCHECK := $(shell mkdir -p $(METAL_ECO)/netcheck && cd $(METAL_ECO)/netcheck && pwd -P)
ECO_EQUIV    ?= $(ECO_NETCHECK)/proof
ECO_NETLIST  := $(METAL_ECO)/cpmd.v

# ECO_EQUIV_RTL and ECO_EQUIV_NETLIST put the unpatched RTL or another
# netlist in place of the patched RTL and the ECO's functional netlist,
# to see the proof fail on a known fault. Such a trial needs a folder of
# its own in ECO_EQUIV, since the reference there is kept.
ECO_EQUIV_RTL     ?= $(STATUS_RTL)
ECO_EQUIV_NETLIST ?= $(ECO_NETCHECK)/netlist/cpmd_func.v

# The base's checks, run again in a make of their own on the ECO's
# netlist, with their outputs kept apart from the base's
eco_netcheck = $(MAKE) --no-print-directory NETCHECK=$(ECO_NETCHECK) LAYOUT_STAGES=$(abspath $(ECO_NETLIST)) $(1)

.PHONY: eco_checks eco_final_netlist eco_equiv eco_scan eco_reset eco_reset_rtl eco_reset_netlist eco_net_bound

eco_checks: eco_net_bound check_metal_eco check_eco_floorplan eco_equiv eco_scan eco_reset

# --------------------------------------------------------------------
# Checked netlist of the ECO
# --------------------------------------------------------------------

eco_final_netlist: $(ECO_NETLIST)
	@$(call eco_netcheck,final_netlist)

# --------------------------------------------------------------------
# Equivalence with the patched RTL
# --------------------------------------------------------------------

# The stage hints come from the patched synthesis. They do not belong
# to the netlist that layout started from, so the base's own stage
# step, which insists on that, is not used here.
$(ECO_EQUIV)/ref.v: $(STATUS)/rtl.key tools/eco_checks.mk
	@mkdir -p $(ECO_EQUIV)
	@$(GATESYN) ref --top cpmd $(addprefix --lib ,$(CELL_LIBS) $(SRAM_LIBS)) --remove-port scan_out \
	  --threads $(NETCHECK_THREADS) --findings $(ECO_EQUIV)/ref.findings -o $@ $(ECO_EQUIV_RTL) \
	  > $(ECO_EQUIV)/ref.log 2>&1 || { rm -f $@; tail -20 $(ECO_EQUIV)/ref.log; exit 1; }

eco_equiv: eco_final_netlist $(ECO_EQUIV)/ref.v $(STATUS_SYNTH)/cpmd.v
	@test -f $(STATUS_SYNTH)/stages/ladder.txt || { echo "eco_equiv: FAIL no stages in $(STATUS_SYNTH)"; exit 1; }
	@rm -rf $(ECO_EQUIV)/run
	@mkdir -p $(ECO_EQUIV)/run/in
	@cp $(ECO_EQUIV_NETLIST) $(ECO_EQUIV)/run/in/layout.v
	@cp $(ECO_EQUIV)/ref.v $(ECO_EQUIV)/ref.v.boxes $(ECO_EQUIV)/run/in/
	@cp -r $(STATUS_SYNTH)/stages $(ECO_EQUIV)/run/in/stages
	@sed -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" -e "s|@THREADS@|$(NETCHECK_THREADS)|" \
	    -e "s|@WALL@|$(EQUIV_WALL_S)|" tools/equivalence.yaml > $(ECO_EQUIV)/run/job.yaml
	@echo "eco_equiv: $(ECO_EQUIV_NETLIST) against $(words $(ECO_EQUIV_RTL)) files of $(dir $(firstword $(ECO_EQUIV_RTL)))"
	@cd $(ECO_EQUIV)/run && start=$$(date +%s) && \
	  { $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; status=$$?; } ; \
	  grep -h "Verdict" eqcheck.out | tail -1; \
	  echo "eco_equiv: exit $$status after $$(( $$(date +%s) - start )) s" | tee result.txt; \
	  test $$status -eq 0 || { tail -20 eqcheck.out; exit 1; }

# --------------------------------------------------------------------
# Scan and reset
# --------------------------------------------------------------------

# Shift through all 16 chains and the capture test, on the ECO's netlist
eco_scan: $(ECO_NETLIST)
	@$(call eco_netcheck,scan_check scan_capture)

eco_reset: eco_reset_rtl eco_reset_netlist

# The patched RTL with the patched copy of the reset bench
eco_reset_rtl: RESET_DIR   := $(ECO_NETCHECK)/reset
eco_reset_rtl: RESET_BENCH := $(STATUS_SRC)/tb/cpmd_reset_tb.sv
eco_reset_rtl: $(STATUS_SRC)/design.json
	@echo "eco_reset_rtl: $(words $(STATUS_RTL)) patched RTL files"
	@$(call reset_sim,rtl,$(STATUS_RTL) $(MEMORY_MODELS) $(KIT_SEQ_MODEL))

eco_reset_netlist: $(ECO_NETLIST) $(STATUS_SRC)/design.json
	@$(call eco_netcheck,reset_netlist RESET_BENCH=$(STATUS_SRC)/tb/cpmd_reset_tb.sv)

# --------------------------------------------------------------------
# Rerouted-net bound of the ECO sign-off
# --------------------------------------------------------------------

# The goal on nets_rerouted must equal the number of distinct nets in
# the connection list, so that a changed ECO cannot pass on a bound
# left over from an earlier one.
ECO_SIGNOFF ?= signoff/cpmd_eco.toml

eco_net_bound: $(METAL_ECO)/cpmd.def
	@python3 -c 'import sys, tomllib; \
	  nets = {line.split("\t")[3] for line in open(sys.argv[1]).read().splitlines() if line.strip()}; \
	  goals = [goal for goal in tomllib.load(open(sys.argv[2], "rb")).get("goal", []) if goal.get("figure") == "nets_rerouted"]; \
	  bound = goals[0].get("max") if len(goals) == 1 else None; \
	  print(f"eco_net_bound: {len(nets)} nets in the connection list, goal nets_rerouted max {bound}"); \
	  sys.exit(0 if nets and bound == len(nets) else 1)' $(METAL_ECO)/connections.tsv $(ECO_SIGNOFF) \
	  || { echo "eco_net_bound: FAIL"; exit 1; }
