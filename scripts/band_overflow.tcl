# ====================================================================
# band_overflow.tcl  Global-route overflow in each engine band
# ====================================================================

# Runs in the global route session, after the route. The bands are
# the logic between the west sample memories and the east column,
# north and south of the line midway between the two bands' memories.

# The flow sources its hooks inside a procedure, so the values that
# the procedures below share are global.
set block [ord::get_db_block]
set core  [$block getCoreArea]
set ::band_dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / $::band_dbu}]
}

# --------------------------------------------------------------------
# Bands from the memories
# --------------------------------------------------------------------

set core_x0 [microns [$core xMin]]
set core_x1 [microns [$core xMax]]
set core_y0 [microns [$core yMin]]
set core_y1 [microns [$core yMax]]
set middle_y [expr {($core_y0 + $core_y1) / 2}]

set west_edge $core_x0
set east_edge $core_x1
set north_floor $core_y1
set south_roof  $core_y0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x0 [microns [$box xMin]]
  set x1 [microns [$box xMax]]
  set y0 [microns [$box yMin]]
  set y1 [microns [$box yMax]]
  set name [[$inst getMaster] getName]
  if {$name eq "fakeram_256x128"} {
    set west_edge [expr {max($west_edge, $x1)}]
  } elseif {$x1 >= $core_x1 - 1.0} {
    set east_edge [expr {min($east_edge, $x0)}]
  }
  if {($y0 + $y1) / 2 > $middle_y} {
    set north_floor [expr {min($north_floor, $y0)}]
  } else {
    set south_roof [expr {max($south_roof, $y1)}]
  }
}
set split_y [expr {($north_floor + $south_roof) / 2}]

set ::bands [list \
  north [list $west_edge $split_y $east_edge $core_y1] \
  south [list $west_edge $core_y0 $east_edge $split_y]]

proc band_of {x y} {
  foreach {name box} $::bands {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return $name
    }
  }
  return rest
}

# --------------------------------------------------------------------
# Congestion reports
# --------------------------------------------------------------------

# Each marker is one gcell edge, with its overflow over the capacity
# that the router allows there and its box.
proc band_totals {file} {
  set totals [dict create]
  foreach band {north south rest} {
    dict set totals $band [dict create edges 0 overflow 0 horizontal 0 vertical 0]
  }
  if {![file exists $file]} {
    return $totals
  }
  set stream [open $file]
  set direction ""
  set excess 0
  while {[gets $stream line] >= 0} {
    if {[regexp {violation type: (\w+)} $line -> kind]} {
      set direction [string tolower $kind]
    } elseif {[regexp {congestion:(-?\d+)} $line -> excess]} {
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
      set band [band_of [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
      dict with totals $band {
        incr edges
        incr overflow $excess
        if {$direction in {horizontal vertical}} {
          incr $direction $excess
        }
      }
    }
  }
  close $stream
  return $totals
}

set report_base [file rootname $::global_route_congestion_report]
set first_file  "$report_base-1.rpt"
set last_file   $::global_route_congestion_report
if {![file exists $first_file]} {
  set first_file $last_file
}
set first [band_totals $first_file]
set last  [band_totals $last_file]

# --------------------------------------------------------------------
# Report and record
# --------------------------------------------------------------------

set out [open $::env(REPORTS_DIR)/band_overflow.txt w]
foreach {band box} $::bands {
  puts $out [format "%-5s band  x %.1f to %.1f, y %.1f to %.1f um" $band {*}[lrange $box 0 0] [lindex $box 2] [lindex $box 1] [lindex $box 3]]
}
puts $out ""
puts $out [format "%-6s %-7s %8s %10s %10s %10s" round band edges overflow horizontal vertical]
foreach {round totals} [list first $first last $last] {
  foreach band {north south rest} {
    dict with totals $band {
      puts $out [format "%-6s %-7s %8d %10d %10d %10d" $round $band $edges $overflow $horizontal $vertical]
    }
  }
}
close $out

set record $::env(BAND_OVERFLOW_RECORD)
set fresh [expr {![file exists $record]}]
set stream [open $record a]
if {$fresh} {
  puts $stream [join {time instances first_north first_south first_rest last_north last_south last_rest} \t]
}
set row [list [clock format [clock seconds] -format {%Y-%m-%d %H:%M}] [llength [$block getInsts]]]
foreach totals [list $first $last] {
  foreach band {north south rest} {
    lappend row [dict get $totals $band overflow]
  }
}
puts $stream [join $row \t]
close $stream

utl::info FLW 971 "band_overflow: first round north [dict get $first north overflow], south [dict get $first south overflow]; last round north [dict get $last north overflow], south [dict get $last south overflow]"
