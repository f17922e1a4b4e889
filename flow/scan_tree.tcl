# ====================================================================
# scan_tree.tcl  Buffer tree of scan_en by flop location
# ====================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

# Pins a leaf drives, children of the next level, then of the rest
set ::scan_leaf_size   32
set ::scan_branch_size 8
set ::scan_trunk_size  4

set masters [dict create \
  leaf   [$db findMaster BUFx4f_ASAP7_75t_R] \
  branch [$db findMaster BUFx6f_ASAP7_75t_R] \
  trunk  [$db findMaster BUFx12f_ASAP7_75t_R] \
  root   [$db findMaster BUFx16f_ASAP7_75t_R] \
  invert [$db findMaster INVx8_ASAP7_75t_R]]

proc is_plain_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
  return [regexp {^INV} [[$inst getMaster] getName]]
}

proc centre_of {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Groups of at most size items {object x y}, as few as that allows,
# cut across the longer side in proportion to the groups on each part,
# so that every group is compact.
proc split_groups {items size} {
  set count [llength $items]
  set groups [expr {($count + $size - 1) / $size}]
  if {$groups <= 1} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
  set cut [expr {$count * ($groups / 2) / $groups}]
  return [concat [split_groups [lrange $sorted 0 [expr {$cut - 1}]] $size] \
                 [split_groups [lrange $sorted $cut end] $size]]
}

proc centroid {items} {
  set sx 0
  set sy 0
  foreach item $items {
    incr sx [lindex $item 1]
    incr sy [lindex $item 2]
  }
  return [list [expr {$sx / [llength $items]}] [expr {$sy / [llength $items]}]]
}

# One buffer for each group, at its centroid, driving the group's pins
proc drive_groups {groups master level} {
  set parents {}
  set index 0
  foreach group $groups {
    lassign [centroid $group] x y
    set inst [odb::dbInst_create $::block_handle $master "scan_en_${level}_$index"]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $::block_handle "scan_en_${level}_net_$index"]
    [$inst findITerm Y] connect $net
    foreach item $group {
      [lindex $item 0] connect $net
    }
    lappend parents [list [$inst findITerm A] $x $y]
    incr index
  }
  return $parents
}

# --------------------------------------------------------------------
# Old tree
# --------------------------------------------------------------------

# The port buffer stays at its pin. Every buffer and inverter behind
# it goes, and its loads are collected with the parity of the
# inverters on their way, since the repair builds trees of inverters.
set ::block_handle $block
set port_net [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]
set head ""
foreach iterm [$port_net getITerms] {
  if {![$iterm isOutputSignal] && [is_plain_buffer [$iterm getInst]]} {
    set head [$iterm getInst]
  }
}
if {$head eq ""} {
  utl::error FLW 961 "scan_tree: no port buffer on $::env(SCAN_ENABLE_PORT)"
}
set root_net [[$head findITerm Y] getNet]

set sinks [dict create 0 {} 1 {}]
set old_cells {}
set old_nets {}
set pending [list [list $root_net 0]]
while {[llength $pending]} {
  lassign [lindex $pending 0] net parity
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_plain_buffer $inst] || [is_inverter $inst]} {
      lappend old_cells $inst
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        lappend old_nets $out
        lappend pending [list $out [expr {$parity ^ [is_inverter $inst]}]]
      }
    } else {
      lassign [centre_of $iterm] x y
      dict lappend sinks $parity [list $iterm $x $y]
    }
  }
}

foreach parity {0 1} {
  foreach item [dict get $sinks $parity] {
    [lindex $item 0] disconnect
  }
}
foreach inst $old_cells {
  odb::dbInst_destroy $inst
}
foreach net $old_nets {
  odb::dbNet_destroy $net
}

# --------------------------------------------------------------------
# New tree
# --------------------------------------------------------------------

# Loads of the true enable get a tree of buffers. Loads of its
# complement, if any, get one of their own behind an inverter.
proc build_tree {sinks masters root_master prefix} {
  set items [drive_groups [split_groups $sinks $::scan_leaf_size] [dict get $masters leaf] ${prefix}leaf]
  set counts [list [llength $items]]
  set items [drive_groups [split_groups $items $::scan_branch_size] [dict get $masters branch] ${prefix}branch]
  lappend counts [llength $items]
  set level 0
  while {[llength $items] > $::scan_trunk_size} {
    set items [drive_groups [split_groups $items $::scan_trunk_size] [dict get $masters trunk] ${prefix}trunk$level]
    lappend counts [llength $items]
    incr level
  }
  set items [drive_groups [list $items] $root_master ${prefix}root]
  lappend counts 1
  return [list [lindex $items 0 0] $counts]
}

set true_sinks [dict get $sinks 0]
lassign [build_tree $true_sinks $masters [dict get $masters root] ""] top counts
$top connect $root_net
set message "[llength $true_sinks] loads on [join $counts { + }] buffers"

set inverted_sinks [dict get $sinks 1]
if {[llength $inverted_sinks]} {
  lassign [build_tree $inverted_sinks $masters [dict get $masters invert] inverted_] top counts
  $top connect $root_net
  append message ", [llength $inverted_sinks] inverted loads on [join $counts { + }] cells"
}

# The new buffers, and the port buffers of the stitching, join the
# supply nets here. The stock stages connect them only at the end.
global_connect

utl::info FLW 962 "scan_tree: [llength $old_cells] buffers and inverters removed, $message"
