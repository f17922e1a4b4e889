# ====================================================================
# cts_prepare.tcl  Memory clocks off, clock wires on M5
# ====================================================================

# The tree builder would put the memories on a macro tree of their
# own, clocked far from the registers. Each memory clock leaves the
# tree here and goes back onto the register tree in cts.tcl. Behind a
# gate of its own, it is the gate's clock pin that leaves, and the
# macro pin stays on the gate's output.
set block [ord::get_db_block]
set ::cpmd_memory_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 951 "cts_prepare: memory [$inst getName] has no clock net"
  }
  set gate ""
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal] && [string match ICG* [[[$other getInst] getMaster] getName]]} {
      set gate [$other getInst]
    }
  }
  if {$gate ne ""} {
    if {[llength [[$iterm getNet] getITerms]] != 2} {
      utl::error FLW 956 "cts_prepare: gate [$gate getName] of [$inst getName] drives more than the memory"
    }
    set iterm [$gate findITerm CLK]
    set gate [$gate getName]
  }
  lappend ::cpmd_memory_clocks [list [$inst getName] [[$iterm getNet] getName] $gate]
  $iterm disconnect
}
utl::info FLW 952 "cts_prepare: [llength $::cpmd_memory_clocks] memory clocks taken off the tree"

# A register gate stands at the centroid of its registers, so that its
# branch takes the place of a tree level. The tree stage legalizes it.
# Memory gates go beside their macro's clock pin in cts.tcl.
set memory_gates [lmap item $::cpmd_memory_clocks {lindex $item 2}]
set moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [$inst getName] in $memory_gates} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  set sx 0.0
  set sy 0.0
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
    incr count
  }
  if {!$count} continue
  $inst setLocation [expr {round($sx / $count)}] [expr {round($sy / $count)}]
  incr moved
}
utl::info FLW 957 "cts_prepare: $moved register clock gates moved to the centroid of their registers"

# The platform prices clock wires at 51 ohm/um, and the tree will be
# routed from M4 up, where M5 has 19.
set_wire_rc -clock -layer M5
