# ====================================================================
# port_flops.tcl  Place the port registers at their pins
# ====================================================================

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc is_flop {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc pin_location {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc signal_iterms {net} {
  set found {}
  if {$net eq "NULL"} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isSpecial] && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      lappend found $iterm
    }
  }
  return $found
}

# The flops on a port's net, through one buffer or inverter at most.
proc port_flops {bterm} {
  set flops {}
  set net [$bterm getNet]
  foreach iterm [signal_iterms $net] {
    set inst [$iterm getInst]
    if {[is_flop $inst]} {
      if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] in {D QN}} {
        lappend flops $inst
      }
    } elseif {[is_repeater $inst]} {
      foreach other [$inst getITerms] {
        if {[$other getNet] eq $net || [[$other getMTerm] getSigType] ne "SIGNAL"} continue
        foreach far [signal_iterms [$other getNet]] {
          set far_inst [$far getInst]
          if {[is_flop $far_inst] && [[$far getMTerm] getName] in {D QN}} {
            lappend flops $far_inst
          }
        }
      }
    }
  }
  return [lsort -unique $flops]
}

# --------------------------------------------------------------------
# Row occupancy
# --------------------------------------------------------------------

set ::rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend ::rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [$row getSite]]
}
set ::rows [lsort -integer -index 0 $::rows]

set ::taken [dict create]
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend ::taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

proc free_at {y x0 x1} {
  if {![dict exists $::taken $y]} {
    return 1
  }
  foreach span [dict get $::taken $y] {
    lassign $span a b
    if {$x0 < $b && $a < $x1} {
      return 0
    }
  }
  return 1
}

# Nearest free place in the rows around (x, y), stepping along each
# row in the given directions and outward over the rows.
proc find_place {inst x y directions} {
  set width [[$inst getMaster] getWidth]
  set order {}
  foreach row $::rows {
    lappend order [list [expr {abs([lindex $row 0] - $y)}] $row]
  }
  foreach item [lrange [lsort -integer -index 0 $order] 0 120] {
    lassign [lindex $item 1] row_y row_x0 row_x1 orient site
    set step [$site getWidth]
    set start [expr {$row_x0 + (($x - $row_x0) / $step) * $step}]
    for {set i 0} {$i < 400} {incr i} {
      foreach direction $directions {
        set left [expr {$start + $direction * $i * $step}]
        if {$direction < 0} {
          set left [expr {$left - $width}]
        }
        if {$left < $row_x0 || $left + $width > $row_x1} {
          continue
        }
        if {[free_at $row_y $left [expr {$left + $width}]]} {
          dict lappend ::taken $row_y [list $left [expr {$left + $width}]]
          return [list $left $row_y $orient]
        }
      }
    }
  }
  return {}
}

# --------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------

set placed 0
set ports [lsort -index 0 [lmap bterm [$block getBTerms] {list [$bterm getName] $bterm}]]
foreach port $ports {
  lassign $port name bterm
  if {![regexp {^(smp|dec|apb)_|^irq$} $name]} {
    continue
  }
  lassign [pin_location $bterm] px py
  foreach inst [port_flops $bterm] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      continue
    }
    if {$px <= [$core xMin]} {
      set spot [find_place $inst [$core xMin] $py {1}]
    } elseif {$px >= [$core xMax]} {
      set spot [find_place $inst [$core xMax] $py {-1}]
    } else {
      set spot [find_place $inst $px [$core yMin] {1 -1}]
    }
    if {$spot eq ""} {
      utl::warn FLW 931 "port_flops: no room for [$inst getName] at $name"
      continue
    }
    lassign $spot sx sy orient
    $inst setOrient $orient
    $inst setLocation $sx $sy
    $inst setPlacementStatus LOCKED
    incr placed
  }
}

utl::info FLW 932 "port_flops: $placed port registers placed at their pins"

# --------------------------------------------------------------------
# Spare cells
# --------------------------------------------------------------------

source [file join [file dirname [info script]] spares.tcl]
