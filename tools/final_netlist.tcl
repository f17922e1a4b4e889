# ====================================================================
# final_netlist.tcl  Netlists of the checked design for its checks
# ====================================================================

set source $::env(NETLIST_LAYOUT)
set kind   [file extension $source]

if {$kind eq ".odb"} {
  read_db $source
} else {
  foreach lef $::env(NETLIST_LEFS) {
    read_lef $lef
  }
  if {$kind eq ".def"} {
    read_def $source
  } else {
    read_verilog $source
    link_design cpmd
  }
}

# --------------------------------------------------------------------
# Full netlist
# --------------------------------------------------------------------

# Taps and fillers have no function and no model, so they are left out.
set block [ord::get_db_block]
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    lappend physical $master
  }
}

write_verilog -remove_cells $physical $::env(NETLIST_FULL)

# --------------------------------------------------------------------
# Functional netlist
# --------------------------------------------------------------------

# Equivalence compares the functional mode, in which the RTL ties the
# scan outputs low, so its copy leaves out the scan_out ports.
set removed 0
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
    incr removed
  }
}
if {$removed != 16} {
  utl::error FLW 951 "final_netlist: $removed scan_out ports found, 16 expected"
}

write_verilog -remove_cells $physical $::env(NETLIST_FUNC)
