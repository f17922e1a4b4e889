# ====================================================================
# metal_eco.mk  Metal-only ECO of release 1.3 on the final layout
# ====================================================================

METAL_ECO      := $(BUILD)/metal_eco
METAL_ECO_BASE := $(METAL_ECO)/base
METAL_ECO_KEY  := $(call content_key,metal_eco,flow/metal_eco.tcl flow/metal_eco_splice.py flow/metal_eco.mk tools/wiring_check.tcl)

# A step's log is named by its third argument where one step runs
# more than once in a folder.
metal_eco_step = METAL_ECO_DIR=$(abspath $(1)) METAL_ECO_STEP=$(2) METAL_ECO_BASE_DEF=$(abspath $(FINAL))/cpmd.def \
  METAL_ECO_WIRING_CHECK=$(abspath tools/wiring_check.tcl) \
  $(call run_layout_tcl,flow/metal_eco.tcl) > $(1)/$(or $(3),$(2)).log 2>&1 || { tail -20 $(1)/$(or $(3),$(2)).log; exit 1; }

.PHONY: metal_eco check_metal_eco check_eco_floorplan check_eco_extraction timing_metal_eco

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

$(METAL_ECO)/cpmd.odb $(METAL_ECO)/cpmd.v &: $(METAL_ECO)/cpmd.def
	$(call metal_eco_step,$(METAL_ECO),outputs)

# The hand-off extraction's session, on a database of the DEF
metal_eco_extract = METAL_ECO_SLOW_LIBS="$(LIBS_slow)" METAL_ECO_FAST_LIBS="$(LIBS_fast)" \
  METAL_ECO_SDC=$(abspath $(ECO))/cpmd.sdc METAL_ECO_RC=$(abspath flow/final_report.tcl) \
  $(call metal_eco_step,$(1),extract)

$(METAL_ECO)/cpmd.spef: $(METAL_ECO)/cpmd.odb $(ECO)/cpmd.sdc flow/final_report.tcl
	$(call metal_eco_extract,$(METAL_ECO))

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

# The base's DEF goes through the same database and extraction, which
# must give the hand-off extraction again, net by net.
$(METAL_ECO_BASE)/cpmd.spef: $(FINAL)/cpmd.def $(METAL_ECO_KEY) flow/final_report.tcl
	mkdir -p $(METAL_ECO_BASE)
	ln -sf $(abspath $<) $(METAL_ECO_BASE)/cpmd.def
	$(call metal_eco_step,$(METAL_ECO_BASE),outputs)
	$(call metal_eco_extract,$(METAL_ECO_BASE))

check_eco_extraction: $(METAL_ECO_BASE)/cpmd.spef
	python3 scripts/compare_spef.py $(FINAL)/cpmd.spef $<

# Base and ECO timed on their own extraction, one corner a session
metal_eco_timing = METAL_ECO_CORNER=$(3) METAL_ECO_LIBS="$(LIBS_$(3))" METAL_ECO_SDC=$(abspath $(FUNC_SDC)) \
  METAL_ECO_SPEF=$(abspath $(2)) $(call metal_eco_step,$(1),timing,timing_$(3)) && cat $(1)/timing_$(3).txt;

timing_metal_eco: $(METAL_ECO)/cpmd.spef $(FINAL)/cpmd.spef
	mkdir -p $(METAL_ECO_BASE)
	ln -sf $(abspath $(FINAL))/cpmd.def $(METAL_ECO_BASE)/cpmd.def
	$(foreach corner,slow fast,$(call metal_eco_timing,$(METAL_ECO_BASE),$(FINAL)/cpmd.spef,$(corner)))
	$(foreach corner,slow fast,$(call metal_eco_timing,$(METAL_ECO),$(METAL_ECO)/cpmd.spef,$(corner)))
