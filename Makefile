# ====================================================================
# Makefile  Synthesis and layout of the cpmd block
# ====================================================================

include tools/tools.mk

BUILD   ?= build/cpmd
SYNTH   := $(BUILD)/synth
RESULTS := $(BUILD)/orfs/results/asap7/cpmd/base
REPORTS := $(BUILD)/orfs/reports/asap7/cpmd/base
KEYS    := $(BUILD)/keys

RTL_FILES ?= rtl/cpmd_pkg.sv $(filter-out rtl/cpmd_pkg.sv,$(wildcard rtl/*.sv)) \
             $(filter-out rtl/mem/fakeram%,$(wildcard rtl/mem/*.sv))
FUNC_SDC  := constraints/cpmd_func.sdc
SDC_FILES := $(wildcard constraints/*.sdc)

FLOORPLAN_FILES := flow/config.mk flow/plan.tcl flow/pins.tcl flow/scan_swap.tcl \
                   flow/macros.tcl flow/pdn.tcl flow/sdc.tcl flow/dont_use.tcl tools/tools.mk
PLACE_FILES     := flow/port_flops.tcl flow/scan_stitch.tcl
CTS_FILES       := flow/cts.tcl

.PHONY: all synth units floorplan place place_repair cts timing timing_repair timing_cts def picture \
        check check_floorplan check_vt versions clean
all: place check

# --------------------------------------------------------------------
# Content keys
# --------------------------------------------------------------------

# A key file changes only when the text of its inputs does, so stages
# rerun on edits and not on touched or freshly checked-out files.
content_key = $(shell mkdir -p $(KEYS) && \
                { cat $(2); echo '$(3)'; } | sha256sum > $(KEYS)/$(1).new && \
                { cmp -s $(KEYS)/$(1).new $(KEYS)/$(1) && rm $(KEYS)/$(1).new || mv $(KEYS)/$(1).new $(KEYS)/$(1); } && \
                echo $(KEYS)/$(1))

SYNTH_KEY     := $(call content_key,synth,$(RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/tools.mk,$(RTL_FILES) $(DONT_USE))
FLOORPLAN_KEY := $(call content_key,floorplan,$(FLOORPLAN_FILES) $(SDC_FILES),$(FLOW_DONT_USE))
PLACE_KEY     := $(call content_key,place,$(PLACE_FILES))
CTS_KEY       := $(call content_key,cts,$(CTS_FILES))

# --------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------

synth: $(SYNTH)/cpmd.v

$(SYNTH)/cpmd.v: $(SYNTH_KEY)
	mkdir -p $(SYNTH)
	$(call run_synthesis,$(SYNTH),$(RTL_FILES),$(FUNC_SDC))
	python3 scripts/check_vt.py $(SYNTH)/cpmd.v

# Counts by unit come from a second build with the units kept apart.
units: $(SYNTH)/units/cells.rpt

$(SYNTH)/units/cells.rpt: $(SYNTH_KEY)
	mkdir -p $(SYNTH)/units
	$(call run_unit_count,$(SYNTH)/units,$(RTL_FILES),$(FUNC_SDC))

# The layout starts from the synthesized netlist, and a new netlist
# drops every stage after it.
$(RESULTS)/1_2_yosys.v: $(SYNTH)/cpmd.v flow/sdc.tcl
	mkdir -p $(RESULTS)
	cp $(SYNTH)/cpmd.v $@
	{ echo 'set cpmd_root $(CURDIR)'; cat flow/sdc.tcl; } > $(RESULTS)/1_2_yosys.sdc
	rm -f $(RESULTS)/1_synth.odb

# --------------------------------------------------------------------
# Layout
# --------------------------------------------------------------------

floorplan: $(RESULTS)/1_2_yosys.v
	@if [ $(FLOORPLAN_KEY) -nt $(RESULTS)/2_1_floorplan.odb ]; then rm -f $(RESULTS)/2_1_floorplan.odb; fi
	$(call orfs,$(BUILD)/orfs,$(RESULTS)) floorplan

place: floorplan
	@if [ $(PLACE_KEY) -nt $(RESULTS)/3_3_place_gp.odb ]; then rm -f $(RESULTS)/3_1_place_gp_skip_io.odb; fi
	$(call orfs,$(BUILD)/orfs,$(RESULTS)) place

# Setup repair on the placed design, as the flow's own step after
# detailed placement, ahead of the clock tree.
place_repair: place
	$(call orfs,$(BUILD)/orfs,$(RESULTS)) $(abspath $(RESULTS))/3_6_place_repair_timing.odb

# The clock tree starts from the detailed placement, not from the
# side branch of the setup repair.
cts: place
	@if [ $(CTS_KEY) -nt $(RESULTS)/4_1_cts.odb ]; then rm -f $(RESULTS)/4_1_cts.odb; fi
	$(call orfs,$(BUILD)/orfs,$(RESULTS)) cts

def: $(BUILD)/3_place.def

$(BUILD)/%.def: $(RESULTS)/%.odb
	$(call write_def,$<,$@)

picture: $(BUILD)/3_place.png

$(BUILD)/%.png: $(BUILD)/%.def flow/picture.tcl
	PICTURE_DEF=$(abspath $<) PICTURE_PNG=$(abspath $@) $(call run_viewer,flow/picture.tcl)

# Timing in the functional mode, by the committed constraints, after
# detailed placement, after the setup repair and after the clock tree
timing: $(BUILD)/timing/3_place/summary.txt
timing_repair: $(BUILD)/timing/3_6_place_repair_timing/summary.txt

timing_cts: $(BUILD)/timing/4_1_cts/summary.txt

$(BUILD)/timing/%/summary.txt: $(RESULTS)/%.odb flow/report_place.tcl $(SDC_FILES)
	mkdir -p $(dir $@)
	REPORT_DIR=$(abspath $(dir $@)) REPORT_DB=$(abspath $<) REPORT_SDC=$(abspath $(FUNC_SDC)) \
	  REPORT_TREE=$(if $(filter 4_%,$*),1,0) \
	  REPORT_LIBS="$(CELL_LIBS) $(SRAM_LIBS)" $(call run_layout_tcl,flow/report_place.tcl) > $(dir $@)report.log 2>&1
	cat $@

# --------------------------------------------------------------------
# Own checks
# --------------------------------------------------------------------

check: check_floorplan check_vt

CHECK_STAGE ?= 3_place

check_floorplan: $(BUILD)/$(CHECK_STAGE).def
	CHECK_DEF=$(abspath $<) \
	  $(call run_viewer,scripts/check_floorplan.tcl)

check_vt: $(BUILD)/$(CHECK_STAGE).def
	python3 scripts/check_vt.py $<

versions: tool_versions

clean:
	rm -rf $(BUILD)

.SECONDARY:
