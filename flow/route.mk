# ====================================================================
# route.mk  Routing and finishing settings of cpmd
# ====================================================================

# --------------------------------------------------------------------
# Global route
# --------------------------------------------------------------------

# A congestion report after every round, of which the engine-band
# measurement reads the first and the last.
export GLOBAL_ROUTE_ARGS     = -congestion_iterations 50 -congestion_report_iter_step 1 -verbose
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)../scripts/band_overflow.tcl
export BAND_OVERFLOW_RECORD  = $(WORK_HOME)/band_overflow.tsv

# --------------------------------------------------------------------
# Detailed route and fill
# --------------------------------------------------------------------

# Plain fillers in every row. Decap cells placed after routing can
# break the spacing to wires.
export FILL_CELLS            = $(foreach vt,R L SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))

# --------------------------------------------------------------------
# Final report
# --------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL  = $(FLOW_DIR)final_report.tcl
