# ====================================================================
# plan.tcl  Macro and pin plan of the cpmd floorplan
# ====================================================================

# Distances in um. A pin edge keeps 24 um of channel (20 um of rows
# behind the 2 um halo) and sees no macro back within 30 um.
set ::plan_channel 24.0
set ::plan_facing  30.0
set ::plan_halo    2.0
set ::plan_margin  3.0

# Memories back to back or stacked keep this apart, since their M4
# obstructions break the spacing rule when they nearly touch, and the
# wires to pins at an abutted corner have no room. The stacking gap
# is one period of the rows against the M4 tracks.
set ::plan_back_gap  0.1
set ::plan_stack_gap 2.16

proc plan_master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 901 "plan: no master $name"
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

proc snap_value {value origin step direction} {
  set steps [expr {($value - $origin) / $step}]
  set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
  return [expr {$origin + $steps * $step}]
}

proc snap_x {value direction} {
  lassign $::plan_grid x0 y0 step_x step_y
  return [snap_value $value $x0 $step_x $direction]
}

proc snap_y {value direction} {
  lassign $::plan_grid x0 y0 step_x step_y
  return [snap_value $value $y0 $step_y $direction]
}

# The memories' pins are M4 bars, which the router reaches only on an
# M4 track. From a corner on the row grid, the corner steps by rows in
# the given direction until the pins of the master, in that
# orientation, lie on the tracks: at most eight rows.
proc snap_pins {value master_name orient direction} {
  set block  [ord::get_db_block]
  set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $master_name]
  lassign [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridPatternY 0] origin - pitch
  set offset ""
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
    set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set offset [expr {([$box yMin] + [$box yMax]) / 2}]
    break
  }
  if {$orient in {MX R180}} {
    set offset [expr {[$master getHeight] - $offset}]
  }
  lassign $::plan_grid - y0 - row
  set step [expr {$direction eq "up" ? $row : -$row}]
  for {set i 0} {$i < 8} {incr i} {
    set y [expr {$value + $i * $step}]
    set pin [expr {round($y * $dbu) + $offset}]
    if {($pin - $origin) % $pitch == 0} {
      return $y
    }
  }
  utl::error FLW 903 "plan: no row puts the pins of $master_name ($orient) on M4 tracks near $value"
}

# Every macro slot as {role band index x y orient}, with x and y the
# lower left corner in um, and the edges where pins may go.
proc plan_layout {} {
  set block [ord::get_db_block]
  set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
  set core  [$block getCoreArea]
  set x0 [expr {double([$core xMin]) / $dbu}]
  set y0 [expr {double([$core yMin]) / $dbu}]
  set x1 [expr {double([$core xMax]) / $dbu}]
  set y1 [expr {double([$core yMax]) / $dbu}]

  lassign [plan_master_size fakeram_256x128] sample_w sample_h
  lassign [plan_master_size fakeram7_64x256] stack_w stack_h
  lassign [plan_master_size fakeram7_128x64] prior_w prior_h
  set channel $::plan_channel
  set facing  $::plan_facing

  # Corners go on the site and row grid, so that rows are cut cleanly.
  set site [[lindex [$block getRows] 0] getSite]
  set ::plan_grid [list $x0 $y0 [expr {double([$site getWidth]) / $dbu}] [expr {double([$site getHeight]) / $dbu}]]

  # West end: a facing pair at the edge, then one facing east
  set sample_b [snap_x [expr {$x0 + $sample_w + $channel}] up]
  set sample_c [snap_x [expr {$sample_b + $sample_w + $::plan_back_gap}] up]
  set sample_x [list $x0 $sample_b $sample_c]
  set sample_north {MY R0 MY}
  set sample_south {R180 MX R180}

  # Centre: the stack pair, pins facing across one channel
  set bound_x  [snap_x [expr {$x1 - $stack_w}] down]
  set left     [expr {$sample_c + $sample_w + $facing}]
  set right    [expr {$bound_x - $facing}]
  set span     [expr {2 * $stack_w + $channel}]
  if {$right - $left < $span} {
    utl::warn FLW 902 [format "plan: the core is %.1f um short for the stack pair" [expr {$span - $right + $left}]]
  }
  set stack_x0 [snap_x [expr {($left + $right - $span) / 2}] up]
  set stack_x  [list $stack_x0 [snap_x [expr {$stack_x0 + $stack_w + $channel}] up]]

  # East column: boundary memory at the edge, a-priori below it
  set prior_x [snap_x [expr {$x1 - $prior_w}] down]
  set top_sample [snap_y [expr {$y1 - $sample_h}] down]
  set top_stack  [snap_y [expr {$y1 - $stack_h}] down]
  set bottom_prior [snap_y [expr {$y0 + $stack_h}] up]

  set slots {}
  foreach band {0 1} {
    set north [expr {$band == 0}]
    set inward [expr {$north ? "down" : "up"}]
    for {set i 0} {$i < 3} {incr i} {
      set orient [lindex [expr {$north ? $sample_north : $sample_south}] $i]
      set y [snap_pins [expr {$north ? $top_sample : $y0}] fakeram_256x128 $orient $inward]
      lappend slots [list sample $band $i [lindex $sample_x $i] $y $orient]
    }
    for {set i 0} {$i < 2} {incr i} {
      set orient [lindex [expr {$north ? {MY R0} : {R180 MX}}] $i]
      set y [snap_pins [expr {$north ? $top_stack : $y0}] fakeram7_64x256 $orient $inward]
      lappend slots [list stack $band $i [lindex $stack_x $i] $y $orient]
    }
    set orient [expr {$north ? "R0" : "MX"}]
    set y_bound [snap_pins [expr {$north ? $top_stack : $y0}] fakeram7_64x256 $orient $inward]
    lappend slots [list boundary $band 0 $bound_x $y_bound $orient]
    set y_north $y_bound
    set y_south [snap_y [expr {$bottom_prior + $::plan_stack_gap}] up]
    for {set i 0} {$i < 2} {incr i} {
      if {$north} {
        set y_north [snap_pins [snap_y [expr {$y_north - $::plan_stack_gap - $prior_h}] down] fakeram7_128x64 R0 down]
        lappend slots [list apriori $band $i $prior_x $y_north R0]
        set east_top $y_north
      } else {
        set y_south [snap_pins $y_south fakeram7_128x64 MX up]
        lappend slots [list apriori $band $i $prior_x $y_south MX]
        set east_bottom [snap_y [expr {$y_south + $prior_h}] up]
        set y_south [snap_y [expr {$east_bottom + $::plan_stack_gap}] up]
      }
    }
  }

  # Pin spans: west and east in the middle strip, south in the gap
  # between the south stack pair and the boundary memory
  set margin $::plan_margin
  set spans [dict create \
    west  [list [expr {$y0 + $sample_h + $margin}] [expr {$top_sample - $margin}]] \
    east  [list [expr {$east_bottom + $margin}] [expr {$east_top - $margin}]] \
    south [list [expr {[lindex $stack_x 1] + $stack_w + $margin}] [expr {$bound_x - $margin}]]]

  # Channels between facing pairs, for soft blockages
  set channels {}
  foreach band {0 1} {
    set north [expr {$band == 0}]
    set ys [expr {$north ? $top_sample : $y0}]
    set yk [expr {$north ? $top_stack : $y0}]
    lappend channels [list [expr {$x0 + $sample_w}] $ys [lindex $sample_x 1] [expr {$ys + $sample_h}]]
    lappend channels [list [expr {$stack_x0 + $stack_w}] $yk [lindex $stack_x 1] [expr {$yk + $stack_h}]]
  }

  return [dict create slots $slots spans $spans channels $channels]
}
