# ====================================================================
# cts_prepare.tcl  Memory clock pins off, clock wires on M5
# ====================================================================

# The tree builder would put the memories on a macro tree of their
# own, clocked far from the registers. Their clock pins leave the net
# here and go back onto the register tree in cts.tcl.
set block [ord::get_db_block]
set ::cpmd_memory_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 951 "cts_prepare: memory [$inst getName] has no clock net"
  }
  lappend ::cpmd_memory_clocks [list [$inst getName] [[$iterm getNet] getName]]
  $iterm disconnect
}
utl::info FLW 952 "cts_prepare: [llength $::cpmd_memory_clocks] memory clock pins taken off the tree"

# The platform prices clock wires at 51 ohm/um, and the tree will be
# routed from M4 up, where M5 has 19.
set_wire_rc -clock -layer M5
