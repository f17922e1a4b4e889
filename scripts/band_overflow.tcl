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
set ::band_faults  {}
set ::band_reports {}

proc microns {value} {
  return [expr {double($value) / $::band_dbu}]
}

proc band_fault {text} {
  lappend ::band_faults $text
}

proc report_state {file state reason} {
  lappend ::band_reports [list [file tail $file] $state $reason]
}

proc track_count {count} {
  return [expr {$count == 1 ? "1 track" : "$count tracks"}]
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

proc empty_totals {} {
  set totals [dict create]
  foreach band {north south rest} {
    dict set totals $band [dict create edges 0 overflow 0 horizontal 0 vertical 0]
  }
  return $totals
}

proc total_overflow {totals} {
  set sum 0
  foreach band {north south rest} {
    incr sum [dict get $totals $band overflow]
  }
  return $sum
}

# --------------------------------------------------------------------
# Congestion reports
# --------------------------------------------------------------------

# Each marker is one gcell edge, with its overflow over the capacity
# that the router allows there and its box. A report that cannot be
# opened, holds a line of another form or no marker at all gives no
# totals, so that it never reads as zero.
proc band_totals {file} {
  set name [file tail $file]
  if {[catch {open $file} stream]} {
    band_fault "$name cannot be read: $stream"
    return ""
  }
  set failed [catch {read $stream} text]
  close $stream
  if {$failed} {
    band_fault "$name cannot be read: $text"
    return ""
  }
  set totals [empty_totals]
  set markers 0
  set unread {}
  set direction ""
  set excess ""
  foreach line [split $text \n] {
    if {[regexp {^violation type: (Horizontal|Vertical) congestion$} $line -> kind]} {
      set direction [string tolower $kind]
      set excess ""
    } elseif {[regexp {^\s+comment: capacity:\d+ usage:\d+ congestion:(\d+)$} $line -> excess]} {
    } elseif {$direction ne "" && $excess ne "" &&
              [regexp {^\s+bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer \S+$} \
                 $line -> x0 y0 x1 y1]} {
      set band [band_of [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
      dict with totals $band {
        incr edges
        incr overflow $excess
        incr $direction $excess
      }
      incr markers
      set direction ""
      set excess ""
    } elseif {![regexp {^\s+srcs: } $line] && [string trim $line] ne ""} {
      lappend unread $line
    }
  }
  if {[llength $unread]} {
    band_fault "$name has [llength $unread] lines not understood, the first: [string trim [lindex $unread 0]]"
    return ""
  }
  if {!$markers} {
    band_fault "$name holds no overflow edge"
    return ""
  }
  return $totals
}

# --------------------------------------------------------------------
# Routed database
# --------------------------------------------------------------------

# The gcell grid holds the capacity and usage of each layer as the
# stage leaves them. The overflow of one gcell edge is summed over the
# layers of its direction, as the reports count it.
proc grid_totals {} {
  set grid [[ord::get_db_block] getGCellGrid]
  if {$grid eq "NULL"} {
    band_fault "the database holds no global-route grid"
    return ""
  }
  set die [[ord::get_db_block] getDieArea]
  set xs [concat [$grid getGridX] [$die xMax]]
  set ys [concat [$grid getGridY] [$die yMax]]
  set columns [expr {[llength $xs] - 1}]
  set rows    [expr {[llength $ys] - 1}]
  set totals [empty_totals]
  set counted [dict create]
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set direction [string tolower [$layer getDirection]]
    for {set x 0} {$x < $columns} {incr x} {
      for {set y 0} {$y < $rows} {incr y} {
        set excess [expr {int([$grid getUsage $layer $x $y] - [$grid getCapacity $layer $x $y])}]
        if {$excess <= 0} continue
        set centre_x [microns [expr {([lindex $xs $x] + [lindex $xs $x+1]) / 2.0}]]
        set centre_y [microns [expr {([lindex $ys $y] + [lindex $ys $y+1]) / 2.0}]]
        set band [band_of $centre_x $centre_y]
        dict with totals $band {
          incr overflow $excess
          incr $direction $excess
        }
        if {![dict exists $counted $x,$y,$direction]} {
          dict set counted $x,$y,$direction 1
          dict with totals $band {
            incr edges
          }
        }
      }
    }
  }
  return $totals
}

# --------------------------------------------------------------------
# Rounds and the stage's later routes
# --------------------------------------------------------------------

# The router writes a report for each round that ends with overflow,
# numbered from 1, and the final report only where overflow is left.
# Every later route of the stage writes its own report on the same
# rule, and the power recovery's route is the last of them.
set final_file $::global_route_congestion_report
set report_base [file rootname $final_file]
set later_files {}
foreach step {repair_design repair_timing recover_power} {
  lappend later_files [file join [file dirname $final_file] congestion_post_$step.rpt]
}
set closing_file [lindex $later_files end]

if {![regexp -- {-congestion_report_iter_step\s+1(\s|$)} $::env(GLOBAL_ROUTE_ARGS)]} {
  band_fault "the global route writes no report for each round, so the rounds cannot be counted"
}

# Round reports
set rounds {}
foreach file [glob -nocomplain $report_base-*.rpt] {
  if {[regexp {^-([0-9]+)\.rpt$} [string range $file [string length $report_base] end] -> number]} {
    lappend rounds [scan $number %d]
  }
}
set rounds [lsort -integer $rounds]
set last_round [expr {[llength $rounds] ? [lindex $rounds end] : 0}]

# First and last round with overflow
set first ""
set round_last ""
for {set round 1} {$round <= $last_round} {incr round} {
  set file $report_base-$round.rpt
  if {$round ni $rounds} {
    report_state $file absent "missing"
    band_fault "[file tail $file] is missing, although round $last_round left a report"
  } elseif {$round == 1} {
    set first [band_totals $file]
    set round_last $first
    report_state $file read "first round"
  } elseif {$round == $last_round} {
    set round_last [band_totals $file]
    report_state $file read "round $round, the last that ended with overflow"
  } else {
    report_state $file present "round $round"
  }
}
if {!$last_round} {
  set first [empty_totals]
  set round_last $first
  report_state $report_base-1.rpt absent "no round ended with overflow"
}

# Routed database and the later routes' reports
set routed [grid_totals]
set routed_sum [expr {$routed eq "" ? 0 : [total_overflow $routed]}]
set later_present {}
foreach file $later_files {
  if {[file exists $file]} {
    lappend later_present [file tail $file]
  }
}

# Last round. Without a final report it is taken as clean only where
# nothing after it shows overflow, because a final report that is lost
# leaves the same files behind as a round that cleared the last edge.
if {[file exists $final_file]} {
  set last [band_totals $final_file]
  report_state $final_file read "last round"
  if {!$last_round} {
    band_fault "[file tail $final_file] is present, but no round left a report"
  } elseif {$last ne "" && $round_last ne "" && $last ne $round_last} {
    band_fault "[file tail $final_file] differs from round $last_round, so one of them is from another route"
  }
} elseif {$routed ne "" && !$routed_sum && ![llength $later_present]} {
  set last [empty_totals]
  report_state $final_file absent "no overflow left: the routed database and the later routes show none"
} else {
  set last ""
  report_state $final_file absent "missing or the last round was clean, not known"
  if {$routed_sum} {
    band_fault "[file tail $final_file] is missing while the routed database holds [track_count $routed_sum] of overflow, so the last round is not known"
  } else {
    band_fault "[file tail $final_file] is missing while later routes left reports ([join $later_present {, }]), so the last round is not known"
  }
}

# The stage's last route leaves a report exactly where the database
# holds overflow, with the same edges.
foreach file $later_files {
  if {$file ne $closing_file} {
    if {[file exists $file]} {
      report_state $file present "overflow after that route"
    } else {
      report_state $file absent "no overflow after that route"
    }
  } elseif {[file exists $file]} {
    set closing [band_totals $file]
    report_state $file read "last route of the stage"
    if {$routed ne "" && !$routed_sum} {
      band_fault "[file tail $file] shows overflow, but the routed database holds none"
    } elseif {$routed ne "" && $closing ne "" && $closing ne $routed} {
      band_fault "[file tail $file] differs from the routed database"
    }
  } elseif {$routed_sum} {
    report_state $file absent "missing"
    band_fault "the routed database holds [track_count $routed_sum] of overflow, but [file tail $file] is missing"
  } else {
    report_state $file absent "no overflow in the routed database"
  }
}

# --------------------------------------------------------------------
# Report and record
# --------------------------------------------------------------------

set out [open $::env(REPORTS_DIR)/band_overflow.txt w]
foreach {band box} $::bands {
  puts $out [format "%-5s band  x %.1f to %.1f, y %.1f to %.1f um" $band {*}[lrange $box 0 0] [lindex $box 2] [lindex $box 1] [lindex $box 3]]
}
puts $out ""
puts $out [format "%-6s %-7s %8s %10s %10s %10s" round band edges overflow horizontal vertical]
foreach {round totals} [list first $first last $last routed $routed] {
  if {$totals eq ""} continue
  foreach band {north south rest} {
    dict with totals $band {
      puts $out [format "%-6s %-7s %8d %10d %10d %10d" $round $band $edges $overflow $horizontal $vertical]
    }
  }
}
puts $out ""
puts $out [format "%-34s %-8s %s" report state reason]
foreach row $::band_reports {
  puts $out [format "%-34s %-8s %s" {*}$row]
}
if {[llength $::band_faults]} {
  puts $out ""
  foreach text $::band_faults {
    puts $out "fault  $text"
  }
}
close $out

# A record begun by the earlier script, with fewer columns, gets the
# new header once, ahead of its first longer row.
set header [join {time instances first_north first_south first_rest last_north last_south last_rest
                  routed_north routed_south routed_rest faults} \t]
set record $::env(BAND_OVERFLOW_RECORD)
set lines {}
if {[file exists $record]} {
  set stream [open $record]
  set lines [split [read $stream] \n]
  close $stream
}
set stream [open $record a]
if {$header ni $lines} {
  puts $stream $header
}
set row [list [clock format [clock seconds] -format {%Y-%m-%d %H:%M}] [llength [$block getInsts]]]
foreach totals [list $first $last $routed] {
  foreach band {north south rest} {
    lappend row [expr {$totals eq "" ? "-" : [dict get $totals $band overflow]}]
  }
}
lappend row [llength $::band_faults]
puts $stream [join $row \t]
close $stream

proc band_figures {totals} {
  if {$totals eq ""} {
    return "not known"
  }
  return "north [dict get $totals north overflow], south [dict get $totals south overflow]"
}
set summary "band_overflow: first round [band_figures $first]; last round [band_figures $last]; routed [band_figures $routed]"
if {[llength $::band_faults]} {
  append summary "; faults listed in band_overflow.txt"
}
utl::info FLW 971 $summary
