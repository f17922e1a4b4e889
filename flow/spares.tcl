# ====================================================================
# spares.tcl  Spare cell groups for metal-only ECOs
# ====================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set core  [$block getCoreArea]

# Columns and rows of the group grid over the core, the reach that
# every row must keep to its nearest group (um), and the pins one tie
# cell drives at most
set spare_columns 8
set spare_rows    6
set spare_reach   30.0
set spare_tie_pins 8

# Cells of a group, in their order along the row
set spare_cells {
  inv0   INVx1_ASAP7_75t_R
  inv1   INVx1_ASAP7_75t_R
  buf0   BUFx2_ASAP7_75t_R
  nand0  NAND2x1_ASAP7_75t_R
  nand1  NAND2x1_ASAP7_75t_R
  nor0   NOR2x1_ASAP7_75t_R
  nor1   NOR2x1_ASAP7_75t_R
  ao0    AO21x1_ASAP7_75t_R
  oa0    OA21x2_ASAP7_75t_R
  xor0   XOR2x2_ASAP7_75t_R
  flop0  DFFHQNx1_ASAP7_75t_R
  flop1  DFFHQNx1_ASAP7_75t_R
  tie0   TIELOx1_ASAP7_75t_R
  tie1   TIELOx1_ASAP7_75t_R
  tie2   TIELOx1_ASAP7_75t_R
}

set masters [dict create]
set group_width 0
foreach {role master_name} $spare_cells {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 971 "spares: no master $master_name"
  }
  dict set masters $role $master
  incr group_width [$master getWidth]
}

# --------------------------------------------------------------------
# Free row spans
# --------------------------------------------------------------------

# Each row segment keeps its free spans, after the taps, the port
# registers and the memories' halos. The channels between facing
# memory pins hold the only rows of the west ends and of the stack
# pairs' outer rows, so a group may stand there, but only in a lane
# down the channel's middle, away from the pins on both sides. The
# density screens are kept clear, since they are hard blockages until
# the end of global placement and stand over the worst congestion.
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [$inst getHalo]
    set grow [expr {$halo eq "NULL" ? 0 : [$halo xMin]}]
    lappend keepouts [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
                           [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft]} {
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    set lane_left  [expr {([$box xMin] + [$box xMax] - $group_width) / 2 - $dbu}]
    set lane_right [expr {([$box xMin] + [$box xMax] + $group_width) / 2 + $dbu}]
    lappend keepouts [list [$box xMin] [$box yMin] $lane_left [$box yMax]]
    lappend keepouts [list $lane_right [$box yMin] [$box xMax] [$box yMax]]
  }
}

set taken [dict create]
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

proc cut_span {spans x0 x1} {
  set kept {}
  foreach span $spans {
    lassign $span a b
    if {$x1 <= $a || $x0 >= $b} {
      lappend kept $span
      continue
    }
    if {$x0 > $a} {
      lappend kept [list $a $x0]
    }
    if {$x1 < $b} {
      lappend kept [list $x1 $b]
    }
  }
  return $kept
}

set segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y0 [$box yMin]
  set y1 [$box yMax]
  set spans [list [list [$box xMin] [$box xMax]]]
  foreach keepout $keepouts {
    lassign $keepout kx0 ky0 kx1 ky1
    if {$ky0 < $y1 && $y0 < $ky1} {
      set spans [cut_span $spans $kx0 $kx1]
    }
  }
  if {[dict exists $taken $y0]} {
    foreach span [dict get $taken $y0] {
      set spans [cut_span $spans {*}$span]
    }
  }
  lappend segments [list $y0 $y1 [$box xMin] [[$row getSite] getWidth] [$row getOrient] $spans]
}

# --------------------------------------------------------------------
# Group places
# --------------------------------------------------------------------

# A group goes at its grid point, or where the point falls on a
# memory, a halo, a channel or a tap, at the nearest place in a free
# span that holds the whole group, measured centre to centre.
proc nearest_place {segments gx gy width} {
  set best {}
  set best_distance 1e18
  foreach segment $segments {
    lassign $segment y0 y1 origin step orient spans
    set dy [expr {($y0 + $y1) / 2.0 - $gy}]
    if {abs($dy) >= $best_distance} continue
    foreach span $spans {
      lassign $span a b
      set first [expr {$origin + (($a - $origin + $step - 1) / $step) * $step}]
      set last  [expr {$origin + (($b - $width - $origin) / $step) * $step}]
      if {$last < $first} continue
      set x [expr {$origin + round(($gx - $width / 2.0 - $origin) / double($step)) * $step}]
      set x [expr {min(max($x, $first), $last)}]
      set distance [expr {hypot($x + $width / 2.0 - $gx, $dy)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [list $x $y0 $orient]
      }
    }
  }
  return $best
}

set core_width  [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
set centres {}
set report [open $::env(REPORTS_DIR)/spares.txt w]
puts $report "group  grid x  grid y  placed x  placed y  shift (um)"

for {set row 0} {$row < $spare_rows} {incr row} {
  for {set column 0} {$column < $spare_columns} {incr column} {
    set group "c${column}r${row}"
    set gx [expr {[$core xMin] + ($column + 0.5) * $core_width / $spare_columns}]
    set gy [expr {[$core yMin] + ($row + 0.5) * $core_height / $spare_rows}]
    set place [nearest_place $segments $gx $gy $group_width]
    if {$place eq ""} {
      utl::error FLW 972 "spares: no free row span holds group $group"
    }
    lassign $place x y orient

    # Cells side by side, then the inputs on the ties in turn
    set pins {}
    set ties {}
    set left $x
    foreach {role master_name} $spare_cells {
      set master [dict get $masters $role]
      set inst [odb::dbInst_create $block $master "spare_${group}_$role"]
      $inst setOrient $orient
      $inst setLocation $left $y
      $inst setPlacementStatus FIRM
      incr left [$master getWidth]
      if {[string match tie* $role]} {
        lappend ties $inst
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}} {
          lappend pins $iterm
        }
      }
    }
    if {[llength $pins] > [llength $ties] * $spare_tie_pins} {
      utl::error FLW 973 "spares: [llength $pins] inputs in group $group, more than [llength $ties] ties may drive"
    }
    # A net may not take the name of its tie cell, since Verilog
    # readers refuse a net and an instance of one name.
    set index 0
    foreach tie $ties {
      set net [odb::dbNet_create $block "spare_${group}_tie${index}_net"]
      foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm connect $net
        }
      }
      set remaining [expr {[llength $ties] - $index}]
      set share [expr {([llength $pins] + $remaining - 1) / $remaining}]
      foreach iterm [lrange $pins 0 [expr {$share - 1}]] {
        $iterm connect $net
      }
      set pins [lrange $pins $share end]
      $net setDoNotTouch 1
      incr index
    }
    dict lappend taken $y [list $x $left]
    set segments [lmap segment $segments {
      if {[lindex $segment 0] == $y} {
        lreplace $segment 5 5 [cut_span [lindex $segment 5] $x $left]
      } else {
        set segment
      }
    }]

    set cx [expr {($x + $left) / 2.0}]
    set cy [expr {$y + [[dict get $masters tie0] getHeight] / 2.0}]
    lappend centres [list $group $cx $cy]
    puts $report [format "%-6s %7.1f %7.1f %9.1f %9.1f %6.1f" $group \
      [expr {$gx / $dbu}] [expr {$gy / $dbu}] [expr {$cx / $dbu}] [expr {$cy / $dbu}] \
      [expr {hypot($cx - $gx, $cy - $gy) / $dbu}]]
  }
}

# FIRM is the database's name of the DEF's FIXED. Taps and port
# registers are LOCKED, which the scan stitch releases for flops. The
# resizer, the buffer removal and the tree builder leave marked cells
# alone, and the mark is kept in the database.
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
global_connect

# --------------------------------------------------------------------
# Reach
# --------------------------------------------------------------------

# Every 1 um along every fourth row, the distance to the nearest group
set step [expr {round(1.0 * $dbu)}]
set worst 0.0
set worst_at {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {([$box yMin] - [$core yMin]) / ([$box yMax] - [$box yMin]) % 4} continue
  set py [expr {([$box yMin] + [$box yMax]) / 2.0}]
  for {set px [$box xMin]} {$px <= [$box xMax]} {incr px $step} {
    set nearest 1e18
    foreach centre $centres {
      lassign $centre - cx cy
      set distance [expr {hypot($px - $cx, $py - $cy)}]
      if {$distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_at [list $px $py]
    }
  }
}
set worst [expr {$worst / $dbu}]
lassign $worst_at wx wy
set summary [format "%d groups of %d cells, %.3f um wide; farthest row point %.1f um from a group, at (%.1f, %.1f)" \
  [llength $centres] [dict size $masters] [expr {double($group_width) / $dbu}] $worst [expr {$wx / $dbu}] [expr {$wy / $dbu}]]
puts $report "\n$summary"
close $report
if {$worst > $spare_reach} {
  utl::error FLW 974 "spares: $summary, more than $spare_reach um"
}
utl::info FLW 975 "spares: $summary"
