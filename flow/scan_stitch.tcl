# ====================================================================
# scan_stitch.tcl  Stitch the scan chains by placement
# ====================================================================

set ::block [ord::get_db_block]
set ::dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set block $::block
set db    [ord::get_db]

set chains    $::env(SCAN_CHAINS)
set apb_chain $::env(SCAN_APB_CHAIN)
set ::buffer  [$db findMaster BUFx2_ASAP7_75t_R]

# --------------------------------------------------------------------
# Net and placement queries
# --------------------------------------------------------------------

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The clock port behind a clock pin, through gates and repeaters.
proc clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set iterm [$inst findITerm $input]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      return ""
    }
    set net [$iterm getNet]
  }
  return ""
}

# A first synchronizer stage samples a port or a register of the
# other clock. Placement may have put repeaters on the way, so the
# source is traced back through them.
proc samples_other_clock {inst clock} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      return [expr {$net ne "NULL"}]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return 0
    }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[regexp {^(SDF|DFF)} $master]} {
      return [expr {[clock_root [[$source findITerm CLK] getNet]] ne $clock}]
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return 0
    }
    set input [$source findITerm A]
    if {$input eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc split_even {items parts index} {
  set sorted [lsort -integer -index $index $items]
  set count [llength $sorted]
  set groups {}
  for {set i 0} {$i < $parts} {incr i} {
    lappend groups [lrange $sorted [expr {$i * $count / $parts}] [expr {($i + 1) * $count / $parts - 1}]]
  }
  return $groups
}

# Up the left half and down the right half, in 5 um bands walked in
# alternate directions, so that both ends lie at the south edge.
proc chain_order {items} {
  set band [expr {round(5.0 * $::dbu)}]
  lassign [split_even $items 2 1] left right
  set order {}
  foreach half [list $left $right] direction {1 -1} {
    set rows [dict create]
    foreach item $half {
      dict lappend rows [expr {[lindex $item 2] / $band}] $item
    }
    set keys [lsort -integer [dict keys $rows]]
    if {$direction < 0} {
      set keys [lreverse $keys]
    }
    set flip 0
    foreach key $keys {
      set row [lsort -integer -index 1 [dict get $rows $key]]
      if {$flip} {
        set row [lreverse $row]
      }
      lappend order {*}$row
      set flip [expr {!$flip}]
    }
  }
  return $order
}

proc add_buffer {name location} {
  set inst [odb::dbInst_create $::block $::buffer $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

# A net that lost its last load takes its tie or buffer with it, and
# so on up the chain of drivers that nothing else reads.
proc drop_dangling {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] {$iterm isOutputSignal}] 1]
    if {[llength $loads]} {
      return
    }
    set driver [driver_of $net]
    odb::dbNet_destroy $net
    if {$driver eq ""} {
      return
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|TIE)} $master]} {
      return
    }
    set input [$inst findITerm A]
    set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $inst
  }
}

proc pin_spot {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set core [$::block getCoreArea]
  return [list [expr {max([$core xMin], min($x, [$core xMax] - 1000))}] [expr {max([$core yMin], min($y, [$core yMax] - 1000))}]]
}

# --------------------------------------------------------------------
# Flops by clock
# --------------------------------------------------------------------

# Spare flops are plain flops, and stay out of scan even where an
# ECO has made one of them a scan flop.
set by_clock [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
  set clock [clock_root [[$inst findITerm CLK] getNet]]
  lassign [centre $inst] x y
  dict lappend by_clock $clock [list $inst $x $y]
}
foreach clock [dict keys $by_clock] {
  utl::info FLW 941 "scan_stitch: [llength [dict get $by_clock $clock]] scan flops on $clock"
}
if {[lsort [dict keys $by_clock]] ne {core_clk pclk}} {
  utl::error FLW 942 "scan_stitch: scan flops on clocks [dict keys $by_clock], expected core_clk and pclk"
}

# 15 core chains over 3 columns of 5 regions, and one on pclk
set groups {}
foreach column [split_even [dict get $by_clock core_clk] 3 1] {
  lappend groups {*}[split_even $column [expr {($chains - 1) / 3}] 2]
}
set groups [linsert $groups $apb_chain [dict get $by_clock pclk]]

# --------------------------------------------------------------------
# Stitch
# --------------------------------------------------------------------

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report "chain clock length first last"

for {set chain 0} {$chain < $chains} {incr chain} {
  set clock [expr {$chain == $apb_chain ? "pclk" : "core_clk"}]
  set order [lmap item [chain_order [lindex $groups $chain]] {lindex $item 0}]

  # No chain may end on a synchronizer's first stage.
  for {set i [expr {[llength $order] - 1}]} {$i > 0} {incr i -1} {
    if {![samples_other_clock [lindex $order $i] $clock]} break
  }
  if {$i < [llength $order] - 1} {
    set last [lindex $order $i]
    set order [linsert [lreplace $order $i $i] end $last]
  }

  # scan_in through a port buffer to the first SI
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set in_net  [$in_port getNet]
  set si_net  ""
  foreach iterm [$in_net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set si_net [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  if {$si_net eq "" || $si_net eq "NULL"} {
    set feed [add_buffer "scan_in_buf_$chain" [pin_spot $in_port]]
    [$feed findITerm A] connect $in_net
    set si_net [odb::dbNet_create $block "scan_in_net_$chain"]
    [$feed findITerm Y] connect $si_net
  }
  [[lindex $order 0] findITerm SI] connect $si_net

  # QN to the next SI along the chain
  for {set i 1} {$i < [llength $order]} {incr i} {
    set previous [lindex $order [expr {$i - 1}]]
    set qn [[$previous findITerm QN] getNet]
    if {$qn eq "NULL"} {
      set qn [odb::dbNet_create $block "scan_link_${chain}_$i"]
      [$previous findITerm QN] connect $qn
    }
    [[lindex $order $i] findITerm SI] connect $qn
  }

  # Last QN through a new port buffer to scan_out. The port leaves its
  # old net, which its tie may share with other constant pins.
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set old_net  [$out_port getNet]
  set out_net  [odb::dbNet_create $block "scan_out_net_$chain"]
  $out_port connect $out_net

  # The old net keeps the port's name, and where its tie also feeds
  # other pins it stays. Readers of the DEF would then join it to the
  # port, so it is renamed before the dangling part is dropped.
  if {$old_net ne "NULL"} {
    $old_net rename "scan_tie_$chain"
    drop_dangling $old_net
  }

  set last [lindex $order end]
  set qn [[$last findITerm QN] getNet]
  if {$qn eq "NULL"} {
    set qn [odb::dbNet_create $block "scan_tail_$chain"]
    [$last findITerm QN] connect $qn
  }
  set drain [add_buffer "scan_out_buf_$chain" [pin_spot $out_port]]
  [$drain findITerm A] connect $qn
  [$drain findITerm Y] connect $out_net

  puts $report "$chain $clock [llength $order] [[lindex $order 0] getName] [$last getName]"
}
close $report

# --------------------------------------------------------------------
# Port registers
# --------------------------------------------------------------------

# The port registers were held at their pins through global placement
# and are now left to the detailed placer, which moves them little.
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} continue
  if {[$inst getPlacementStatus] eq "LOCKED" && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    $inst setPlacementStatus PLACED
  }
}

utl::info FLW 944 "scan_stitch: $chains chains stitched"

# --------------------------------------------------------------------
# Scan enable
# --------------------------------------------------------------------

source [file join [file dirname [info script]] scan_tree.tcl]
