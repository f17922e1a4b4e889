# ====================================================================
# Makefile  Synthesis and layout of the cpmd block
# ====================================================================

include tools/tools.mk

BUILD   ?= build/cpmd
SYNTH   := $(BUILD)/synth
RESULTS := $(BUILD)/orfs/results/asap7/cpmd/base
REPORTS := $(BUILD)/orfs/reports/asap7/cpmd/base
LOGS    := $(BUILD)/orfs/logs/asap7/cpmd/base
KEYS    := $(BUILD)/keys
ECO     := $(BUILD)/eco
FINAL   := $(BUILD)/final
VIEWS   := $(BUILD)/views

RTL_FILES ?= rtl/cpmd_pkg.sv $(filter-out rtl/cpmd_pkg.sv,$(wildcard rtl/*.sv)) \
             $(filter-out rtl/mem/fakeram%,$(wildcard rtl/mem/*.sv))
FUNC_SDC  := constraints/cpmd_func.sdc
SDC_FILES := $(wildcard constraints/*.sdc)

FLOORPLAN_FILES := flow/config.mk flow/plan.tcl flow/pins.tcl flow/pin_plan.tsv flow/pin_plan.py \
                   flow/scan_swap.tcl flow/macros.tcl flow/pdn.tcl flow/sdc.tcl flow/dont_use.tcl \
                   tools/tools.mk
PLACE_FILES     := flow/port_flops.tcl flow/spares.tcl flow/global_place_post.tcl flow/scan_stitch.tcl \
                   flow/scan_tree.tcl
CTS_FILES       := flow/cts.mk flow/cts_prepare.tcl flow/cts.tcl
ROUTE_FILES     := flow/route.mk scripts/band_overflow.tcl
FINISH_FILES    := flow/final_report.tcl
ECO_FILES       := flow/eco.tcl constraints/cpmd_common.sdc

# Decoder inputs, which the ECO repairs to a larger hold margin, and
# the hold uncertainty of the constraints that it adds to
ECO_PORT_HOLD_PORTS  := dec_peer_up dec_tx_credit dec_rx_valid dec_rx_data[*] dec_rx_slot dec_stop_valid dec_stop_slot
ECO_PORT_HOLD_MARGIN := 8

# Setup margin of the ECO's repair, over the +4 ps that the release asks
# for at sign-off, since the flow's extraction reads setup about 1 ps
# better than the sign-off's
ECO_SETUP_MARGIN := 5

# Longest stretch of rail between a clock cell and the strap that feeds
# it, in um, which the ECO keeps at a row end beside a memory
ECO_RAIL_END := 6.5
HOLD_UNCERTAINTY     := $(shell awk '$$1 == "set_clock_uncertainty" && $$2 == "-hold" {print $$3}' constraints/cpmd_common.sdc)

.PHONY: all synth units floorplan place place_repair cts route finish eco final views ci-flow \
        timing timing_repair timing_cts timing_route timing_eco def picture doc_picture \
        check check_floorplan check_vt check_pins check_band_overflow versions clean
all: final check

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
ROUTE_KEY     := $(call content_key,route,$(ROUTE_FILES))
FINISH_KEY    := $(call content_key,finish,$(FINISH_FILES))
ECO_KEY       := $(call content_key,eco,$(ECO_FILES),$(ECO_PORT_HOLD_PORTS) $(ECO_PORT_HOLD_MARGIN) $(ECO_SETUP_MARGIN) $(ECO_RAIL_END))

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
	$(call tree_report,cts,$(RESULTS)/4_1_cts.odb,)

# Mean clock arrival, port registers and clock gates of a stage, one
# corner a session
tree_report = $(foreach corner,slow fast,mkdir -p $(BUILD)/tree && \
  TREE_CORNER=$(corner) TREE_OUT=$(abspath $(BUILD))/tree/$(1)_$(corner).txt TREE_DB=$(abspath $(2)) \
  TREE_SPEF=$(3) TREE_SDC=$(abspath $(FUNC_SDC)) TREE_LIBS="$(LIBS_$(corner))" \
  $(call run_layout_tcl,flow/tree_report.tcl) > $(BUILD)/tree/$(1)_$(corner).log 2>&1 || \
  { tail -20 $(BUILD)/tree/$(1)_$(corner).log; exit 1; }; cat $(BUILD)/tree/$(1)_$(corner).txt;)

# Global route, detailed route and fill. The global route stage also
# records the overflow in each engine band.
# The router writes its final congestion report only where overflow is
# left, so the reports of an earlier global route are removed whenever
# it runs again. Otherwise the engine-band measurement of a build folder
# that is used twice can read a stale last round.
route: cts
	@if [ $(ROUTE_KEY) -nt $(RESULTS)/5_1_grt.odb ]; then rm -f $(RESULTS)/5_1_grt.odb; fi
	@if [ ! -f $(RESULTS)/5_1_grt.odb ] || [ $(RESULTS)/4_cts.odb -nt $(RESULTS)/5_1_grt.odb ]; then \
	  rm -f $(REPORTS)/congestion*.rpt $(REPORTS)/band_overflow.txt; fi
	$(call orfs,$(BUILD)/orfs,$(RESULTS)) route

# The flow's final report: database, extraction and netlist of the
# routed and filled block
finish: route
	@if [ $(FINISH_KEY) -nt $(LOGS)/6_report.log ]; then rm -f $(LOGS)/6_report.log; fi
	$(call orfs,$(BUILD)/orfs,$(RESULTS)) $(abspath $(LOGS))/6_report.log

# --------------------------------------------------------------------
# ECO and final outputs
# --------------------------------------------------------------------

# The last setup and hold repair on the routed block. It runs, and
# writes the outputs, also when there is nothing to repair.
eco: finish $(ECO)/cpmd.odb

$(ECO)/cpmd.odb: $(ECO_KEY) $(RESULTS)/6_final.odb
	mkdir -p $(ECO)
	ECO_DIR=$(abspath $(ECO)) ECO_DB=$(abspath $(RESULTS))/6_final.odb \
	  ECO_SPEF=$(abspath $(RESULTS))/6_final.spef ECO_SDC=$(abspath $(RESULTS))/1_2_yosys.sdc \
	  ECO_SLOW_LIBS="$(LIBS_slow)" ECO_FAST_LIBS="$(LIBS_fast)" DONT_USE="$(FLOW_DONT_USE)" \
	  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=5 ECO_HOLD_BUFFER=BUFx2_ASAP7_75t_R ECO_RAIL_END=$(ECO_RAIL_END) \
	  ECO_PORT_HOLD_PORTS="$(ECO_PORT_HOLD_PORTS)" ECO_PORT_HOLD_MARGIN=$(ECO_PORT_HOLD_MARGIN) ECO_HOLD_UNCERTAINTY=$(HOLD_UNCERTAINTY) \
	  FILL_CELLS="$(foreach vt,R L SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))" \
	  $(call run_layout_tcl,flow/eco.tcl) > $(ECO)/eco.log 2>&1 || { tail -20 $(ECO)/eco.log; exit 1; }
	cat $(ECO)/eco.txt

# Where sign-off takes them: the DEF, the GDS and the netlist
final: eco $(FINAL)/cpmd.gds
	$(call tree_report,final,$(ECO)/cpmd.odb,$(abspath $(ECO))/cpmd.spef)

$(FINAL)/cpmd.def: $(ECO)/cpmd.odb
	mkdir -p $(FINAL)
	cp $(ECO)/cpmd.def $(ECO)/cpmd.v $(ECO)/cpmd.spef $(FINAL)/

$(FINAL)/klayout.lyt: $(TECH_LEF)
	mkdir -p $(FINAL)
	$(call klayout_tech,$(FINAL),$@)

$(FINAL)/cpmd.gds: $(FINAL)/cpmd.def $(FINAL)/klayout.lyt
	$(call stream_gds,$<,$@,$(FINAL)/klayout.lyt)

# --------------------------------------------------------------------
# Hand-off views
# --------------------------------------------------------------------

# Views committed under views/, which sign-off holds equal to these
VIEW_FILES   := cpmd.lef cpmd_slow.lib cpmd_fast.lib cpmd_func.sdc cpmd_shift.sdc
VIEW_SCRIPTS := flow/views.tcl tools/tools.mk

# Extraction corner of each Liberty corner
VIEW_SPEF_slow := cpmd_rcmax.spef
VIEW_SPEF_fast := cpmd_rcmin.spef

# Ports of the comparison between the models and the flat block, each
# with its clock
COMPARE_PORTS := smp_valid core_clk smp_ready core_clk dec_rx_valid core_clk \
                 dec_tx_valid core_clk apb_psel pclk apb_prdata[0] pclk irq pclk

.PHONY: views_update
views: final $(VIEWS)/cpmd.gds $(addprefix $(VIEWS)/,$(VIEW_FILES)) $(VIEWS)/cpmd_compare.rst

$(VIEWS)/cpmd.gds: $(FINAL)/cpmd.gds
	mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/cpmd.lef $(VIEWS)/cpmd.v $(VIEWS)/cpmd_rcmax.spef $(VIEWS)/cpmd_rcmin.spef &: \
    $(ECO)/cpmd.odb $(VIEW_SCRIPTS)
	mkdir -p $(VIEWS)
	VIEW_STEP=layout VIEW_DIR=$(abspath $(VIEWS)) VIEW_DB=$(abspath $(ECO))/cpmd.odb \
	  VIEW_LIBS="$(LIBS_slow)" \
	  $(call run_layout_tcl,flow/views.tcl) > $(VIEWS)/layout.log 2>&1 || { tail -20 $(VIEWS)/layout.log; exit 1; }

# Constraints of each mode as read on the routed block, port budgets
# counted from its mean clock arrival, with a copy without drivers
$(VIEWS)/cpmd_%.sdc: constraints/cpmd_%.sdc $(SDC_FILES) $(VIEWS)/cpmd_rcmax.spef
	VIEW_STEP=sdc VIEW_MODE=$* VIEW_DIR=$(abspath $(VIEWS)) VIEW_DB=$(abspath $(ECO))/cpmd.odb \
	  VIEW_SDC=$(abspath $<) VIEW_SLOW_LIBS="$(LIBS_slow)" VIEW_FAST_LIBS="$(LIBS_fast)" \
	  VIEW_SPEF_MAX=$(abspath $(VIEWS))/cpmd_rcmax.spef VIEW_SPEF_MIN=$(abspath $(VIEWS))/cpmd_rcmin.spef \
	  $(call run_layout_tcl,flow/views.tcl) > $(VIEWS)/sdc_$*.log 2>&1 || { tail -20 $(VIEWS)/sdc_$*.log; exit 1; }

# Liberty of the functional mode, one corner a session
$(VIEWS)/cpmd_%.lib: $(VIEWS)/cpmd_func.sdc $(VIEWS)/cpmd_rcmax.spef
	VIEW_STEP=liberty VIEW_CORNER=$* VIEW_DIR=$(abspath $(VIEWS)) VIEW_DB=$(abspath $(ECO))/cpmd.odb \
	  VIEW_SDC=$(abspath $(VIEWS))/cpmd_func_undriven.sdc VIEW_SPEF=$(abspath $(VIEWS))/$(VIEW_SPEF_$*) \
	  VIEW_LIBS="$(LIBS_$*)" \
	  $(call run_layout_tcl,flow/views.tcl) > $(VIEWS)/liberty_$*.log 2>&1 || { tail -20 $(VIEWS)/liberty_$*.log; exit 1; }

# Port timing of the flat block and of each model read by a parent,
# at the same corner
compare_env = COMPARE_PORTS="$(COMPARE_PORTS)" COMPARE_NETLIST=$(abspath $(VIEWS))/cpmd.v \
              COMPARE_SDC=$(abspath $(VIEWS))/cpmd_func_undriven.sdc

$(VIEWS)/compare_flat_%.tsv: $(VIEWS)/cpmd_%.lib flow/views_compare.tcl
	COMPARE_SIDE=flat COMPARE_OUT=$(abspath $@) $(compare_env) \
	  COMPARE_LEFS="$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS)" COMPARE_LIBS="$(LIBS_$*)" \
	  COMPARE_SPEF=$(abspath $(VIEWS))/$(VIEW_SPEF_$*) \
	  $(call run_layout_tcl,flow/views_compare.tcl) > $(@:.tsv=.log) 2>&1 || { tail -20 $(@:.tsv=.log); exit 1; }

$(VIEWS)/compare_model_%.tsv: $(VIEWS)/cpmd_%.lib flow/views_compare.tcl
	COMPARE_SIDE=model COMPARE_OUT=$(abspath $@) $(compare_env) \
	  COMPARE_LEFS="$(TECH_LEF) $(abspath $(VIEWS))/cpmd.lef" COMPARE_MODEL=$(abspath $<) \
	  $(call run_layout_tcl,flow/views_compare.tcl) > $(@:.tsv=.log) 2>&1 || { tail -20 $(@:.tsv=.log); exit 1; }

$(VIEWS)/cpmd_compare.rst: $(foreach side,flat model,$(foreach corner,slow fast,$(VIEWS)/compare_$(side)_$(corner).tsv)) \
    scripts/views_compare.py
	python3 scripts/views_compare.py --dir $(VIEWS) --out $@
	cat $@

# The committed views take the built ones only on demand, so that
# sign-off still compares the two.
views_update: views
	mkdir -p views
	cp $(addprefix $(VIEWS)/,$(VIEW_FILES)) views/

# --------------------------------------------------------------------
# Continuous integration
# --------------------------------------------------------------------

# The whole flow at full size through detailed routing, with its run
# time and the figures that decide a run. It fails also where the
# engine-band check does.
ci-flow:
	@start=$$(date +%s); \
	  $(MAKE) --no-print-directory eco && status=0 || status=$$?; \
	  echo "ci-flow: exit $$status after $$(( $$(date +%s) - start )) s" | tee $(BUILD)/ci_flow.txt; \
	  cat $(REPORTS)/band_overflow.txt 2>/dev/null | tee -a $(BUILD)/ci_flow.txt; \
	  $(check_overflow) > $(BUILD)/band_overflow_check.txt 2>&1 && overflow=0 || overflow=1; \
	  tee -a $(BUILD)/ci_flow.txt < $(BUILD)/band_overflow_check.txt; \
	  grep -h "violation" $(REPORTS)/5_route_drc.rpt 2>/dev/null | wc -l | sed 's/^/ci-flow: router violations /' | tee -a $(BUILD)/ci_flow.txt; \
	  if [ $$status -eq 0 ]; then status=$$overflow; fi; \
	  exit $$status

# --------------------------------------------------------------------
# Reports and pictures
# --------------------------------------------------------------------

def: $(BUILD)/3_place.def

$(BUILD)/%.def: $(RESULTS)/%.odb
	$(call write_def,$<,$@)

picture: $(BUILD)/3_place.png $(BUILD)/final.png

$(BUILD)/%.png: $(BUILD)/%.def flow/picture.tcl
	PICTURE_DEF=$(abspath $<) PICTURE_PNG=$(abspath $@) $(call run_viewer,flow/picture.tcl)

$(BUILD)/final.png: $(FINAL)/cpmd.def flow/picture.tcl
	PICTURE_DEF=$(abspath $<) PICTURE_PNG=$(abspath $@) PICTURE_ROUTED=1 $(call run_viewer,flow/picture.tcl)

# The committed picture of the README, made smaller with ImageMagick
doc_picture: $(BUILD)/final.png
	convert $< -resize 640x -colors 256 PNG8:doc/images/cpmd_routed.png

# Cells coloured by unit, alone or under the overflow edges of one
# global-route round with a count of cells by unit in the hot boxes.
# UNIT_DEF may also name a placed DEF, CONGESTION_REPORT an earlier
# round.
UNIT_DEF          ?= $(FINAL)/cpmd.def
CONGESTION_REPORT ?= $(REPORTS)/congestion.rpt
HOT_BOXES         ?= 150,95,170,140
CONGESTION_PNG    := $(BUILD)/$(notdir $(basename $(CONGESTION_REPORT))).png

draw_units = python3 scripts/unit_picture.py --lef $(CELL_LEFS) $(SRAM_LEFS)

.PHONY: unit_picture congestion_picture doc_unit_picture
unit_picture: $(BUILD)/units.png
congestion_picture: $(CONGESTION_PNG)

$(BUILD)/units.png: $(UNIT_DEF) scripts/unit_picture.py
	mkdir -p $(dir $@)
	$(draw_units) --png $@ $<

$(CONGESTION_PNG): $(UNIT_DEF) $(CONGESTION_REPORT) scripts/unit_picture.py
	mkdir -p $(dir $@)
	$(draw_units) --congestion $(CONGESTION_REPORT) $(foreach box,$(HOT_BOXES),--box $(box)) \
	  --table $(basename $@)_units.txt --png $@ $<

doc_unit_picture: $(UNIT_DEF) scripts/unit_picture.py
	$(draw_units) --png doc/images/cpmd_units.png $<

# The same picture with the spare cell groups marked
.PHONY: doc_spare_picture
doc_spare_picture: $(UNIT_DEF) scripts/unit_picture.py
	$(draw_units) --spares --png doc/images/cpmd_spares.png $<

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

# The routed block before and after the ECO, one corner and mode a
# session, as sign-off reads it: func at SS, TT and FF, shift at SS
# and FF
REPORT_RUNS := func_slow func_typical func_fast shift_slow shift_fast

timing_route: $(foreach run,$(REPORT_RUNS),$(BUILD)/timing/route/$(run)/summary.txt)
timing_eco:   $(foreach run,$(REPORT_RUNS),$(BUILD)/timing/eco/$(run)/summary.txt)

corner_report = mkdir -p $(dir $@) && \
  REPORT_DIR=$(abspath $(dir $@)) REPORT_DB=$(abspath $(1)) REPORT_SPEF=$(abspath $(2)) \
  REPORT_SDC=$(abspath constraints/cpmd_$(word 1,$(subst _, ,$(3))).sdc) \
  REPORT_LIBS="$(LIBS_$(word 2,$(subst _, ,$(3))))" \
  $(call run_layout_tcl,flow/report_corner.tcl) > $(dir $@)report.log 2>&1 && cat $@

$(BUILD)/timing/route/%/summary.txt: $(RESULTS)/6_final.odb flow/report_corner.tcl $(SDC_FILES)
	$(call corner_report,$(RESULTS)/6_final.odb,$(RESULTS)/6_final.spef,$*)

$(BUILD)/timing/eco/%/summary.txt: $(ECO)/cpmd.odb flow/report_corner.tcl $(SDC_FILES)
	$(call corner_report,$(ECO)/cpmd.odb,$(ECO)/cpmd.spef,$*)

# --------------------------------------------------------------------
# Own checks
# --------------------------------------------------------------------

check: check_floorplan check_vt

CHECK_DEF ?= $(BUILD)/3_place.def

check_floorplan: $(CHECK_DEF) $(SYNTH)/cpmd.v
	CHECK_DEF=$(abspath $<) CHECK_NETLIST=$(abspath $(SYNTH)/cpmd.v) \
	  $(call run_viewer,scripts/check_floorplan.tcl)

check_vt: $(CHECK_DEF)
	python3 scripts/check_vt.py $<

# Signal pins of the final layout, of the built LEF and of the
# committed one, each held to the pin plan
PIN_PLAN ?= flow/pin_plan.tsv
check_pin_files = python3 scripts/check_pins.py --plan $(PIN_PLAN) \
                  $(foreach file,$(1),--def $(file)) $(foreach file,$(2),--lef $(file))

check_pins: $(FINAL)/cpmd.def $(VIEWS)/cpmd.lef
	$(call check_pin_files,$(FINAL)/cpmd.def,$(VIEWS)/cpmd.lef views/cpmd.lef)

# Engine-band overflow of the last global-route round against the open
# items. It reads what the global route stage wrote and builds nothing.
BAND_OVERFLOW         ?= $(REPORTS)/band_overflow.txt
BAND_OVERFLOW_PENDING ?= signoff/pending
check_overflow = python3 scripts/check_band_overflow.py $(BAND_OVERFLOW) --pending $(BAND_OVERFLOW_PENDING)

check_band_overflow:
	$(check_overflow)

versions: tool_versions

clean:
	rm -rf $(BUILD)

.SECONDARY:

# --------------------------------------------------------------------
# Sign-off
# --------------------------------------------------------------------

# The whole sign-off on the final layout, after the project's own
# checks. Two jobs keep the block's parasitic and DRC steps within the
# machine's memory.
SIGNOFF_JOBS ?= 2

# A run whose figures are committed adds --record, which writes
# runs/signoff.csv.
SIGNOFF_ARGS ?=

.PHONY: signoff check_final power_slow_decoder power_units
signoff: final views check_final check_pins check_band_overflow equiv scan_check scan_capture reset_check gate_check
	signoff run signoff/cpmd.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/whole

# Power on the partial load, from a second configuration that differs
# from the first only in its power workload, on the same database.
power_slow_decoder:
	signoff run signoff/cpmd_slow_decoder.toml --only power -j $(SIGNOFF_JOBS) --out build/signoff/slow_decoder

# Power of a finished power check, by unit, against the final DEF
POWER_RUN ?= build/signoff/whole
power_units:
	python3 scripts/power_by_unit.py $(FINAL)/cpmd.def $(POWER_RUN)/power/instances.tsv \
	  --lef $(CELL_LEFS) $(SRAM_LEFS) --macro-mw 2.0 --title "Power by unit, $(POWER_RUN)"

check_final:
	$(MAKE) --no-print-directory check CHECK_DEF=$(FINAL)/cpmd.def

include ci.mk

include tools/equivalence.mk
include scripts/scan_shift/scan_check.mk
include tools/reset_sim.mk
include tools/mutant_proofs.mk
include tools/gating.mk
