# ====================================================================
# views.tcl  Abstract, constraints and Liberty views of cpmd
# ====================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set out_dir  $::env(VIEW_DIR)

source $platform/liberty_suppressions.tcl
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

# --------------------------------------------------------------------
# Abstract and constraints
# --------------------------------------------------------------------

# The constraints of the functional mode as read, and a copy without
# the driving cells for the Liberty sessions
if {$::env(VIEW_KIND) eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/cpmd.lef
  write_sdc -no_timestamp $out_dir/cpmd.sdc

  set source [open $out_dir/cpmd.sdc]
  set target [open $out_dir/cpmd_undriven.sdc w]
  while {[gets $source line] >= 0} {
    if {![string match "set_driving_cell*" $line]} {
      puts $target $line
    }
  }
  close $source
  close $target
  exit
}

# --------------------------------------------------------------------
# Liberty of one corner
# --------------------------------------------------------------------

source $platform/setRC.tcl
read_spef $::env(VIEW_SPEF)
set_propagated_clock [all_clocks]

# The model takes the tree's own delay into its arcs, and the source
# latency of the clocks stays outside.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name cpmd_$::env(VIEW_CORNER) $out_dir/cpmd_$::env(VIEW_CORNER).lib
