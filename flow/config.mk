# ====================================================================
# config.mk  Layout flow settings of cpmd, ASAP7
# ====================================================================

FLOW_DIR := $(dir $(lastword $(MAKEFILE_LIST)))

# --------------------------------------------------------------------
# Design and kit
# --------------------------------------------------------------------

export DESIGN_NAME         = cpmd
export DESIGN_NICKNAME     = cpmd
export PLATFORM            = asap7
export CORNER              = WC
export ASAP7_USE_VT        = RVT LVT SLVT

export SRAMS               = fakeram_256x128 fakeram7_64x256 fakeram7_128x64
export ADDITIONAL_LEFS     = $(foreach m,$(SRAMS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS     = $(foreach m,$(SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export GDS_ALLOW_EMPTY     = fakeram.*

# Setup is repaired at SS and hold at FF in one session. The memories
# have one typical view, which both corners read.
export CORNERS             = slow fast
export SLOW_LIB_FILES      = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES      = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The netlist and constraints are handed in by the project Makefile.
export SYNTH_NETLIST_FILES ?= $(RESULTS_DIR)/1_2_yosys.v
export SDC_FILE            ?= $(RESULTS_DIR)/1_2_yosys.sdc
export CPMD_FLOW_SDC       = $(RESULTS_DIR)/1_2_yosys.sdc

# Hooks share the stage variables, and the pin script must still be
# seen in the pin step so that it keeps the pins of the floorplan.
export KEEP_VARS           = 1
export SKIP_REPORT_METRICS = 1

# --------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------

# The outline is fixed at the RTL freeze: 56% starting utilization of
# the frozen netlist, a height of 0.79 of the width and a margin of
# 1.08 um. Later netlists, repairs and ECOs never move it.
export DIE_AREA              = 0 0 300.133 237.559
export CORE_AREA             = 1.080 1.080 299.052 236.250

export PRE_FLOORPLAN_TCL     = $(FLOW_DIR)dont_use.tcl
export FOOTPRINT_TCL         = $(FLOW_DIR)pins.tcl
export POST_FLOORPLAN_TCL    = $(FLOW_DIR)scan_swap.tcl
export MACRO_PLACEMENT_TCL   = $(FLOW_DIR)macros.tcl
export PDN_TCL               = $(FLOW_DIR)pdn.tcl

export MACRO_PLACE_HALO      = 2 2
export MACRO_ROWS_HALO_X     = 2
export MACRO_ROWS_HALO_Y     = 2

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# Memories by master, instance pattern, band word and order word
export SRAM_SAMPLE           ?= fakeram_256x128 *sample* half slot
export SRAM_STACK            ?= fakeram7_64x256 *engine* engine stack
export SRAM_BOUNDARY         ?= fakeram7_64x256 *boundary* {} slot
export SRAM_APRIORI          ?= fakeram7_128x64 *apriori* half slot

# Scan swap, and the chains stitched after placement
export SCAN_ENABLE_PORT      = scan_en
export SCAN_EXCLUDE          ?= u_core_reset.* u_control.u_apb_reset.*
export SCAN_CHAINS           = 16
export SCAN_APB_CHAIN        = 15

# --------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------

export PRE_GLOBAL_PLACE_TCL  = $(FLOW_DIR)port_flops.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)global_place_post.tcl
export PLACE_DENSITY         = 0.62
export GPL_TIMING_DRIVEN     = 1

# The last global-route round overflowed where each engine's backward
# recursion meets its reduction, beside engine 1's forward recursion
# and port, and in front of the east channel, where the re-estimator
# and the boundary store's logic sit. Density screens (x0 y0 x1 y1 in
# um, percent) cap the cells there in global placement, and the placer
# swells cells in congested places until routes fill 80% of tracks.
export DENSITY_SCREENS      ?= 138 93 172 117 50  138 120 166 148 50 \
                               200 76 222 92 50   250 100 266 126 50
export GLOBAL_PLACEMENT_ARGS ?= -routability_target_rc_metric 0.8

export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_DIR)dont_use.tcl
export TNS_END_PERCENT       = 100

# --------------------------------------------------------------------
# Later stages
# --------------------------------------------------------------------

# Settings of the clock tree and of routing live in files of their
# own, so that a change there reruns only their stages.
include $(FLOW_DIR)cts.mk
include $(FLOW_DIR)route.mk
