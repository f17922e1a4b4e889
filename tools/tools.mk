# ====================================================================
# tools.mk  Tool commands and kit files for the make flow
# ====================================================================

# --------------------------------------------------------------------
# Tools
# --------------------------------------------------------------------

FLOW_HOME   ?= /opt/orfs/flow
export FLOW_HOME
GATESYN     ?= gatesyn
LAYPNR      ?= /usr/local/bin/laypnr
OPENROAD    ?= openroad
THREADS     ?= 8

# --------------------------------------------------------------------
# Kit
# --------------------------------------------------------------------

ASAP7_DIR  := $(FLOW_HOME)/platforms/asap7
ASAP7_LIB  := $(ASAP7_DIR)/lib/NLDM
ASAP7_LEF  := $(ASAP7_DIR)/lef
TECH_LEF   := $(ASAP7_LEF)/asap7_tech_1x_201209.lef

# Cell libraries of one Vt at one corner (SS, TT or FF)
vt_libs = $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib.gz \
          $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
          $(ASAP7_LIB)/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib.gz \
          $(ASAP7_LIB)/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib.gz \
          $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib
corner_libs = $(foreach vt,RVT LVT SLVT,$(call vt_libs,$(vt),$(1)))

SRAM_NAMES        := fakeram_256x128 fakeram7_64x256 fakeram7_128x64
CELL_LIBS         := $(call corner_libs,SS)
FAST_CELL_LIBS    := $(call corner_libs,FF)
TYPICAL_CELL_LIBS := $(call corner_libs,TT)
SRAM_LIBS         := $(foreach m,$(SRAM_NAMES),$(ASAP7_LIB)/$(m).lib)
CELL_LEFS         := $(foreach vt,R L SL,$(ASAP7_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SRAM_LEFS         := $(foreach m,$(SRAM_NAMES),$(ASAP7_LEF)/$(m).lef)
CELL_GDS          := $(foreach vt,R L SL,$(ASAP7_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# Libraries by the corner names of the flow and of the reports
LIBS_slow    := $(CELL_LIBS) $(SRAM_LIBS)
LIBS_fast    := $(FAST_CELL_LIBS) $(SRAM_LIBS)
LIBS_typical := $(TYPICAL_CELL_LIBS) $(SRAM_LIBS)

# Flops without a scan twin, latches, SLVT flops and clock gates, and
# the kit's small cells that crowd the pins.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL* \
            DFF*_SL SDF*_SL ICG* SDF*

# --------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------

# Register clock gates. The cell is freed from the ICG* bar for
# synthesis alone, and is the one that the simulation models cover.
# A gate takes 8 to 32 register bits, a group that one leaf buffer of
# the clock tree would drive, so a gate stands in for that buffer.
CLOCK_GATE_CELL := ICGx1_ASAP7_75t_R
CLOCK_GATE_BITS := 8 32

synth_env = SYNTH_TOP=cpmd SYNTH_OUT=$(1) SYNTH_THREADS=$(THREADS) \
            SYNTH_CELL_LIBS="$(CELL_LIBS)" SYNTH_MACRO_LIBS="$(SRAM_LIBS)" \
            SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_CELL_LEFS="$(CELL_LEFS)" \
            SYNTH_DONT_USE="$(DONT_USE)" SYNTH_FILES="$(abspath $(2))" SYNTH_SDC=$(abspath $(3)) \
            SYNTH_CLOCK_GATE=$(CLOCK_GATE_CELL) SYNTH_CLOCK_GATE_BITS="$(CLOCK_GATE_BITS)"

run_synthesis = $(synth_env) $(GATESYN) tools/synth.tcl > $(1)/synth.log 2>&1 || \
                { tail -20 $(1)/synth.log; exit 1; }

# --------------------------------------------------------------------
# Layout
# --------------------------------------------------------------------

# The flow's own DONT_USE_CELLS is overwritten by the platform, so
# the list goes on the command line. Scan flops stay usable there.
FLOW_DONT_USE := $(filter-out SDF*,$(DONT_USE))

orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(1)) \
       OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) \
       DONT_USE_CELLS="$(FLOW_DONT_USE)" \
       -o $(abspath $(2))/1_2_yosys.v -o $(abspath $(2))/1_2_yosys.sdc

# A database of the layout tool is read back by itself alone, so
# pictures and checks in other tools start from its DEF.
write_def = echo 'read_db $(abspath $(1)); write_def $(abspath $(2))' > $(2).tcl && \
            $(LAYPNR) -exit -no_init -threads $(THREADS) $(2).tcl > $(2).log 2>&1

run_layout_tcl = $(LAYPNR) -exit -no_init -threads $(THREADS) $(1)

run_viewer = QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init -threads $(THREADS) $(1)

# --------------------------------------------------------------------
# Stream out
# --------------------------------------------------------------------

KLAYOUT ?= klayout

# The KLayout technology finds its LEFs relative to the DEF's folder,
# so each folder that a DEF is streamed from gets a technology of its
# own. Streamed with LEFs that it cannot find, the GDS loses its vias
# with only a warning.
klayout_tech = python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
               --template $(ASAP7_DIR)/KLayout/asap7.lyt --output $(2) \
               --lef-files $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS) --reference-dir $(1)

# DEF to GDS with the platform's layer map, merging the cells' GDS.
# The memories have no layout and stay empty cells.
stream_gds = GDS_ALLOW_EMPTY='fakeram.*' $(KLAYOUT) -zz -rd design_name=cpmd \
             -rd in_def=$(abspath $(1)) -rd in_files="$(CELL_GDS)" -rd seal_file="" \
             -rd out_file=$(abspath $(2)) -rd tech_file=$(abspath $(3)) -rd layer_map="" \
             -r $(FLOW_HOME)/util/def2stream.py > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }

tool_versions:
	@$(GATESYN) --version | head -1
	@$(LAYPNR) -version | head -1
	@$(OPENROAD) -version | head -1
	@poppy --version | head -1
	@eqcheck --version | head -1

UNIT_MODULES := cpmd_control cpmd_sample_writer cpmd_sample_store cpmd_scheduler cpmd_engine \
                cpmd_boundary_store cpmd_apriori_store cpmd_reestimator cpmd_exchange \
                cpmd_frontend_dp cpmd_branch_metric cpmd_acs_array cpmd_reduction cpmd_metric_norm

run_unit_count = SYNTH_KEEP="$(UNIT_MODULES)" $(synth_env) $(GATESYN) tools/synth.tcl > $(1)/synth.log 2>&1 || \
                 { tail -20 $(1)/synth.log; exit 1; }
