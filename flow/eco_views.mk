# ====================================================================
# eco_views.mk  Hand-off views of the release 1.3 metal ECO
# ====================================================================

# ECO_VIEWS_DEF and ECO_VIEWS make the same views of another DEF, such
# as the base's, in a folder of its own.
ECO_VIEWS_DEF ?= $(METAL_ECO)/cpmd.def
ECO_VIEWS     ?= $(METAL_ECO)/views
ECO_VIEWS_DB  := $(ECO_VIEWS)/cpmd.odb

.PHONY: eco_views eco_views_update eco_check_pins

eco_views: $(ECO_VIEWS)/cpmd.gds $(ECO_VIEWS)/cpmd.v $(addprefix $(ECO_VIEWS)/,$(VIEW_FILES))

# --------------------------------------------------------------------
# Database of the ECO
# --------------------------------------------------------------------

# The views script reads a database, and the ECO exists as a DEF only.
# The DEF lists the supply pins first, where the base's database holds
# them last. They are moved to the end of a copy before it is read, so
# that the abstract and the Liberty list the pins in the base's order.
$(ECO_VIEWS_DB): $(ECO_VIEWS_DEF)
	mkdir -p $(ECO_VIEWS)
	awk '/^PINS / {pins = 1} \
	  pins && /^END PINS/ {printf "%s", held; pins = 0} \
	  pins && /^    - / {supply = /\+ USE (POWER|GROUND)/} \
	  pins && supply {held = held $$0 "\n"; next} {print}' $< > $(ECO_VIEWS)/cpmd.def
	{ for lef in $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS); do echo "read_lef $$lef"; done; \
	  echo "read_def $(abspath $(ECO_VIEWS))/cpmd.def"; echo "write_db $(abspath $@)"; } > $@.tcl
	$(call run_layout_tcl,$@.tcl) > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

# --------------------------------------------------------------------
# Views, as the base's are made
# --------------------------------------------------------------------

$(ECO_VIEWS)/cpmd.gds: $(METAL_ECO)/cpmd.gds
	mkdir -p $(ECO_VIEWS)
	cp $< $@

$(ECO_VIEWS)/cpmd.lef $(ECO_VIEWS)/cpmd.v $(ECO_VIEWS)/cpmd_rcmax.spef $(ECO_VIEWS)/cpmd_rcmin.spef &: \
    $(ECO_VIEWS_DB) $(VIEW_SCRIPTS)
	VIEW_STEP=layout VIEW_DIR=$(abspath $(ECO_VIEWS)) VIEW_DB=$(abspath $(ECO_VIEWS_DB)) \
	  VIEW_LIBS="$(LIBS_slow)" \
	  $(call run_layout_tcl,flow/views.tcl) > $(ECO_VIEWS)/layout.log 2>&1 || { tail -20 $(ECO_VIEWS)/layout.log; exit 1; }

$(ECO_VIEWS)/cpmd_%.sdc: constraints/cpmd_%.sdc $(SDC_FILES) $(ECO_VIEWS)/cpmd_rcmax.spef
	VIEW_STEP=sdc VIEW_MODE=$* VIEW_DIR=$(abspath $(ECO_VIEWS)) VIEW_DB=$(abspath $(ECO_VIEWS_DB)) \
	  VIEW_SDC=$(abspath $<) VIEW_SLOW_LIBS="$(LIBS_slow)" VIEW_FAST_LIBS="$(LIBS_fast)" \
	  VIEW_SPEF_MAX=$(abspath $(ECO_VIEWS))/cpmd_rcmax.spef VIEW_SPEF_MIN=$(abspath $(ECO_VIEWS))/cpmd_rcmin.spef \
	  $(call run_layout_tcl,flow/views.tcl) > $(ECO_VIEWS)/sdc_$*.log 2>&1 || { tail -20 $(ECO_VIEWS)/sdc_$*.log; exit 1; }

# One corner a session
$(ECO_VIEWS)/cpmd_%.lib: $(ECO_VIEWS)/cpmd_func.sdc $(ECO_VIEWS)/cpmd_rcmax.spef
	VIEW_STEP=liberty VIEW_CORNER=$* VIEW_DIR=$(abspath $(ECO_VIEWS)) VIEW_DB=$(abspath $(ECO_VIEWS_DB)) \
	  VIEW_SDC=$(abspath $(ECO_VIEWS))/cpmd_func_undriven.sdc VIEW_SPEF=$(abspath $(ECO_VIEWS))/$(VIEW_SPEF_$*) \
	  VIEW_LIBS="$(LIBS_$*)" \
	  $(call run_layout_tcl,flow/views.tcl) > $(ECO_VIEWS)/liberty_$*.log 2>&1 || { tail -20 $(ECO_VIEWS)/liberty_$*.log; exit 1; }

# The committed Liberty and constraints of the ECO take the built ones
# only on demand. Its LEF is the base's and is not copied.
ECO_VIEW_FILES := cpmd_slow.lib cpmd_fast.lib cpmd_func.sdc cpmd_shift.sdc

eco_views_update: eco_views
	mkdir -p views/eco
	cp $(addprefix $(ECO_VIEWS)/,$(ECO_VIEW_FILES)) views/eco/

# --------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------

# The ECO's DEF and LEF and the committed LEF, each held to the pin plan
eco_check_pins: $(ECO_VIEWS_DEF) $(ECO_VIEWS)/cpmd.lef
	$(call check_pin_files,$(ECO_VIEWS_DEF),$(ECO_VIEWS)/cpmd.lef views/cpmd.lef)
