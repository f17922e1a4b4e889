# ====================================================================
# synth.tcl  Flat synthesis of cpmd for the layout flow
# ====================================================================

set top      $::env(SYNTH_TOP)
set out_dir  $::env(SYNTH_OUT)
set threads  $::env(SYNTH_THREADS)

set_thread_count $threads

# --------------------------------------------------------------------
# Libraries
# --------------------------------------------------------------------

# The slow standard cells come first, since the first library sets
# the units (ps, fF), and the SRAM views last.
foreach lib $::env(SYNTH_CELL_LIBS) {
  read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}
read_lef $::env(SYNTH_TECH_LEF)
foreach lef $::env(SYNTH_CELL_LEFS) {
  read_lef $lef
}

set_dont_use $::env(SYNTH_DONT_USE)

# --------------------------------------------------------------------
# Design
# --------------------------------------------------------------------

# Registers stay as written, with their own polarity, so that the
# synthesized netlist pairs with the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top {*}$::env(SYNTH_FILES)

# A count by unit keeps the named modules apart; its netlist is for
# the record only, since the layout takes the flat one.
if {[info exists ::env(SYNTH_KEEP)] && $::env(SYNTH_KEEP) ne ""} {
  set_keep_hierarchy {*}$::env(SYNTH_KEEP)
}

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# The clock gates are instantiated cells and must stay as written.
set_dont_touch [get_cells -hierarchical -filter "ref_name == ICGx1_ASAP7_75t_R"]

# --------------------------------------------------------------------
# Build and reports
# --------------------------------------------------------------------

synthesize

report_results                 > $out_dir/results.rpt
report_cell_usage              > $out_dir/cells.rpt
report_checks -path_count 20   > $out_dir/paths.rpt
report_design_area             > $out_dir/area.rpt

write_netlist $out_dir/$top.v
