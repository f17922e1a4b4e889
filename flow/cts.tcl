# ====================================================================
# cts.tcl  Constraints again after the clock tree, then repair
# ====================================================================

# The port budgets count from a register at the mean clock arrival,
# which exists only once the tree is built, so the constraints are
# read again here and the stage's own repair is skipped.
set ::clock_tree_built 1
read_sdc $::env(CPMD_FLOW_SDC)
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

repair_timing -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT)
detailed_placement
check_placement -verbose
