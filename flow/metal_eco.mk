# ====================================================================
# metal_eco.mk  Metal-only ECO of release 1.3 on the final layout
# ====================================================================

METAL_ECO      := $(BUILD)/metal_eco
METAL_ECO_BASE := $(METAL_ECO)/base
METAL_ECO_KEY  := $(call content_key,metal_eco,flow/metal_eco.tcl flow/metal_eco_splice.py flow/metal_eco.mk)

metal_eco_step = METAL_ECO_DIR=$(abspath $(1)) METAL_ECO_STEP=$(2) METAL_ECO_BASE_DEF=$(abspath $(FINAL))/cpmd.def \
  $(call run_layout_tcl,flow/metal_eco.tcl) > $(1)/$(2).log 2>&1 || { tail -20 $(1)/$(2).log; exit 1; }

.PHONY: metal_eco check_metal_eco check_eco_floorplan timing_metal_eco

metal_eco: $(METAL_ECO)/cpmd.gds $(METAL_ECO)/cpmd.v $(METAL_ECO)/cpmd.spef

# --------------------------------------------------------------------
# Patch, route and splice
# --------------------------------------------------------------------

$(METAL_ECO)/patched.def: $(METAL_ECO_KEY) $(FINAL)/cpmd.def
	mkdir -p $(METAL_ECO)
	$(call metal_eco_step,$(METAL_ECO),patch)

$(METAL_ECO)/scratch.def: $(METAL_ECO)/patched.def
	$(call metal_eco_step,$(METAL_ECO),route)

$(METAL_ECO)/cpmd.def: $(METAL_ECO)/scratch.def
	python3 flow/metal_eco_splice.py --patched $(METAL_ECO)/patched.def --routed $< \
	  --nets $(METAL_ECO)/changed_nets.txt --out $@

# --------------------------------------------------------------------
# Outputs
# --------------------------------------------------------------------

$(METAL_ECO)/cpmd.v $(METAL_ECO)/cpmd.spef &: $(METAL_ECO)/cpmd.def
	$(call metal_eco_step,$(METAL_ECO),outputs)

$(METAL_ECO)/klayout.lyt: $(TECH_LEF)
	mkdir -p $(METAL_ECO)
	$(call klayout_tech,$(METAL_ECO),$@)

$(METAL_ECO)/cpmd.gds: $(METAL_ECO)/cpmd.def $(METAL_ECO)/klayout.lyt
	$(call stream_gds,$<,$@,$(METAL_ECO)/klayout.lyt)

# --------------------------------------------------------------------
# Own checks and timing
# --------------------------------------------------------------------

# Cells, nets and layers of the ECO against the base DEF
check_metal_eco: $(METAL_ECO)/cpmd.def
	python3 scripts/check_metal_eco.py --base $(FINAL)/cpmd.def --eco $< \
	  --connections $(METAL_ECO)/connections.tsv --lef $(TECH_LEF) $(CELL_LEFS) \
	  > $(METAL_ECO)/report.txt; status=$$?; cat $(METAL_ECO)/report.txt; exit $$status

check_eco_floorplan: $(METAL_ECO)/cpmd.def $(SYNTH)/cpmd.v
	CHECK_DEF=$(abspath $<) CHECK_NETLIST=$(abspath $(SYNTH)/cpmd.v) \
	  CHECK_CONNECTIONS=$(abspath $(METAL_ECO))/connections.tsv \
	  $(call run_viewer,scripts/check_floorplan.tcl)
	$(call check_pin_files,$<,)

# The base is extracted from its DEF as the ECO is, so that the two
# compare like for like.
$(METAL_ECO_BASE)/cpmd.spef: $(FINAL)/cpmd.def flow/metal_eco.tcl
	mkdir -p $(METAL_ECO_BASE)
	ln -sf $(abspath $<) $(METAL_ECO_BASE)/cpmd.def
	$(call metal_eco_step,$(METAL_ECO_BASE),outputs)

metal_eco_timing = METAL_ECO_CORNER=$(2) METAL_ECO_LIBS="$(LIBS_$(2))" METAL_ECO_SDC=$(abspath $(FUNC_SDC)) \
  $(call metal_eco_step,$(1),timing) && cat $(1)/timing_$(2).txt;

timing_metal_eco: $(METAL_ECO)/cpmd.spef $(METAL_ECO_BASE)/cpmd.spef
	$(foreach side,$(METAL_ECO_BASE) $(METAL_ECO),$(foreach corner,slow fast,$(call metal_eco_timing,$(side),$(corner))))
