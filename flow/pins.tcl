# ====================================================================
# pins.tcl  Block pins fixed from the committed pin plan
# ====================================================================

set plan_file [file join [file dirname [info script]] pin_plan.tsv]
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]

# --------------------------------------------------------------------
# Plan rows
# --------------------------------------------------------------------

set rows [dict create]
set header_seen 0
set line_number 0
set channel [open $plan_file]
while {[gets $channel line] >= 0} {
  incr line_number
  if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
  set fields [split $line "\t"]
  if {!$header_seen} {
    if {$fields ne {port edge layer x y width depth}} {
      utl::error FLW 904 "pins: line $line_number of the pin plan is not its header"
    }
    set header_seen 1
    continue
  }
  lassign $fields port edge layer x y width depth
  if {[llength $fields] != 7 || $edge ni {west east south north} || [$tech findLayer $layer] eq "NULL"
      || ![string is double -strict $x] || ![string is double -strict $y]
      || !([string is double -strict $width] && $width > 0)
      || !([string is double -strict $depth] && $depth > 0)} {
    utl::error FLW 904 "pins: line $line_number of the pin plan is not read: $line"
  }
  if {[dict exists $rows $port]} {
    utl::error FLW 904 "pins: $port is planned twice"
  }
  dict set rows $port [list $edge $layer $x $y $width $depth]
}
close $channel
if {!$header_seen} {
  utl::error FLW 904 "pins: the pin plan has no header"
}

# --------------------------------------------------------------------
# Ports against rows
# --------------------------------------------------------------------

set ports [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  dict set ports [$bterm getName] $bterm
}

set unmatched 0
foreach port [lsort [dict keys $ports]] {
  if {![dict exists $rows $port]} {
    utl::warn FLW 905 "pins: port $port has no row in the pin plan"
    incr unmatched
  }
}
foreach port [lsort [dict keys $rows]] {
  if {![dict exists $ports $port]} {
    utl::warn FLW 905 "pins: plan row $port names no port of the netlist"
    incr unmatched
  }
}
if {$unmatched} {
  utl::error FLW 906 "pins: $unmatched ports and rows of the pin plan do not match"
}

# --------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------

proc database_units {value dbu port} {
  set units [expr {$value * $dbu}]
  if {abs($units - round($units)) > 1e-6} {
    utl::error FLW 907 "pins: $port has an edge at $value um, off the database grid"
  }
  return [expr {round($units)}]
}

set die [$block getDieArea]
set die_edges [dict create west [$die xMin] south [$die yMin] east [$die xMax] north [$die yMax]]

# The plan's centres already lie on the die edge and on the tracks, so
# the pins are not forced to the boundary. place_pin halves the size
# and rounds up, which makes a pin of odd depth (0.037 um on M3) one
# unit deeper than planned, so the shape is then set to the plan's
# rectangle.
dict for {port row} $rows {
  lassign $row edge layer x y width depth
  if {$edge in {south north}} {
    set size_x $width
    set size_y $depth
  } else {
    set size_x $depth
    set size_y $width
  }
  place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size [list $size_x $size_y]

  set x0 [database_units [expr {$x - $size_x / 2.0}] $dbu $port]
  set y0 [database_units [expr {$y - $size_y / 2.0}] $dbu $port]
  set x1 [database_units [expr {$x + $size_x / 2.0}] $dbu $port]
  set y1 [database_units [expr {$y + $size_y / 2.0}] $dbu $port]
  set bpins [[dict get $ports $port] getBPins]
  if {[llength $bpins] != 1} {
    utl::error FLW 908 "pins: $port has [llength $bpins] pins after place_pin"
  }
  set bpin [lindex $bpins 0]
  foreach box [$bpin getBoxes] {
    odb::dbBox_destroy $box
  }
  odb::dbBox_create $bpin [$tech findLayer $layer] $x0 $y0 $x1 $y1

  set bound [dict get $die_edges $edge]
  set touch [dict get {west 0 south 1 east 2 north 3} $edge]
  if {[lindex [list $x0 $y0 $x1 $y1] $touch] != $bound} {
    utl::error FLW 909 "pins: $port is planned off the $edge edge of the die"
  }
}

utl::info FLW 910 "pins: [dict size $rows] signal pins fixed from the pin plan"
