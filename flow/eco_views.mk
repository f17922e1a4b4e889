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

# The DEF writer sorts the nets by name, where a database keeps them in
# the order they were made, and the extraction lists the coupling of
# each net in that order. The copy that is read lists the nets in the
# order of the base's database and ahead of the pins, since a pin read
# first makes its net first. The supply pins go last, as the base holds
# them, so that the abstract and the Liberty list the pins in the base's
# order. Nets that the base does not hold follow the others.
$(ECO_VIEWS)/net_order.txt: $(ECO)/cpmd.odb
	mkdir -p $(ECO_VIEWS)
	{ echo "read_db $(abspath $<)"; \
	  echo 'set out [open $(abspath $@).new w]'; \
	  echo 'foreach net [[ord::get_db_block] getNets] { puts $$out [$$net getName] }'; \
	  echo 'close $$out'; } > $@.tcl
	$(call run_layout_tcl,$@.tcl) > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	mv $@.new $@

# The base's database also carries the layer values of the platform and
# of the final report, which the extraction of the views reads, and a
# DEF carries none. They are set again before the database is written,
# after the libraries that give their units.
$(ECO_VIEWS_DB): $(ECO_VIEWS_DEF) $(ECO_VIEWS)/net_order.txt flow/eco_views_def.py flow/final_report.tcl
	python3 flow/eco_views_def.py --def $< --order $(ECO_VIEWS)/net_order.txt --out $(ECO_VIEWS)/cpmd.def
	{ for lib in $(LIBS_slow); do echo "read_liberty $$lib"; done; \
	  for lef in $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS); do echo "read_lef $$lef"; done; \
	  echo "read_def $(abspath $(ECO_VIEWS))/cpmd.def"; \
	  echo "source $(ASAP7_DIR)/setRC.tcl"; echo "source $(abspath flow/final_report.tcl)"; \
	  echo "write_db $(abspath $@)"; } > $@.tcl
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
