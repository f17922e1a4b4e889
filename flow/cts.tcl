# ====================================================================
# cts.tcl  Memories onto the register tree, constraints, repair
# ====================================================================

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set reports $::env(REPORTS_DIR)

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc early_arrival {iterm} {
  return [get_property [get_pins [iterm_name $iterm]] arrival_min_rise]
}

proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The port budgets count from a register at the mean clock arrival,
# which exists only once the tree is built, so the constraints are
# read again here and the stage's own repair is skipped.
proc read_flow_constraints {} {
  set ::clock_tree_built 1
  read_sdc $::env(CPMD_FLOW_SDC)
  estimate_parasitics -placement
}

read_flow_constraints

# --------------------------------------------------------------------
# Register tree of each memory clock
# --------------------------------------------------------------------

# The nets of the free-running tree, from the port through the tree's
# buffers. Branches behind register gates stay out, since a memory's
# own gate is the only gate on its clock.
proc free_tree {port_net} {
  set nets [list $port_net]
  set found {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    lappend found $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]]} continue
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
        }
      }
    }
  }
  return $found
}

# Mean early arrival at the registers of each clock, the reference
# of the memories' offset.
proc mean_register_arrival {nets} {
  set sum 0.0
  set count 0
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        set sum [expr {$sum + [early_arrival $iterm]}]
        incr count
      }
    }
  }
  return [expr {$count ? $sum / $count : 0.0}]
}

# --------------------------------------------------------------------
# Memories onto the register tree
# --------------------------------------------------------------------

# Each memory clock hangs on the tree net whose arrival lies the
# offset ahead of the registers' mean, as timed at the macro pin. A
# gated memory hangs by its gate's clock pin, so the gate's delay
# counts within the offset. The offset covers the memories' 50 ps of
# input hold at the fast corner, where most of the hold repair would
# otherwise go. The early nets lie far from most memories, and a long
# lone wire into the 25 fF clock pin would cost over 100 ps, so each
# memory gets a chain of buffers of its own from a tap on that net,
# one every few tens of microns. The tree net sees one pin more and
# keeps its other loads where the tree put them.
set offset  $::env(CTS_MEMORY_OFFSET)
set reach   [expr {round($::env(CTS_MEMORY_REACH) * $dbu)}]
set ::memory_buffer [[ord::get_db] findMaster $::env(CTS_MEMORY_BUFFER)]
set ::memory_step   [expr {round($::env(CTS_MEMORY_STEP) * $dbu)}]
set ::memory_chains [dict create]
set ::dbu_per_micron $dbu

set trees [dict create]
foreach item $::cpmd_memory_clocks {
  lassign $item inst_name net_name gate_name
  if {![dict exists $trees $net_name]} {
    set nets [free_tree [$block findNet $net_name]]
    dict set trees $net_name [list $nets [mean_register_arrival $nets]]
  }
}

# Tree nets within reach of a memory pin, each as {net arrival
# distance tap}, with the tap at the net's pin nearest the memory,
# ranked by a guess of the arrival that they would give through the
# chain and the memory's gate: the chain's delay a micron at the fast
# corner, and the gate's delay as last timed.
proc candidate_nets {nets px py target reach gate_delay} {
  set found {}
  foreach net $nets {
    set driver [driver_iterm $net]
    if {$driver eq ""} continue
    set distance 1e12
    foreach iterm [$net getITerms] {
      lassign [iterm_centre $iterm] x y
      set d [expr {abs($x - $px) + abs($y - $py)}]
      if {$d < $distance} {
        set distance $d
        set tap [list $x $y]
      }
    }
    if {$distance > $reach} continue
    set arrival [early_arrival $driver]
    set guess [expr {$arrival + 15.0 + $gate_delay + $::env(CTS_MEMORY_DELAY) * $distance / $::dbu_per_micron}]
    lappend found [list $net $arrival $distance $tap [expr {abs($guess - $target)}]]
  }
  return [lsort -real -index 4 $found]
}

# A memory gate goes just outside the macro's halo, level with the
# macro's clock pin, on the side nearest it, and the chain ends at its
# clock pin. The gate drives the macro through one buffer beside it,
# because an ICGx1 into the 25 fF clock pin takes about 70 ps at the
# fast corner, most of the offset.
proc place_gate {index gate macro_pin} {
  set box [[$macro_pin getInst] getBBox]
  lassign [iterm_centre $macro_pin] px py
  set clear [expr {round(2.5 * $::dbu_per_micron)}]
  set width [expr {[[$gate getMaster] getWidth] + [$::memory_buffer getWidth]}]
  set height [[$gate getMaster] getHeight]
  set sides [list \
    [list [expr {$px - [$box xMin]}] [expr {[$box xMin] - $clear - $width}] $py] \
    [list [expr {[$box xMax] - $px}] [expr {[$box xMax] + $clear}] $py] \
    [list [expr {$py - [$box yMin]}] $px [expr {[$box yMin] - $clear - $height}]] \
    [list [expr {[$box yMax] - $py}] $px [expr {[$box yMax] + $clear}]]]
  lassign [lindex [lsort -integer -index 0 $sides] 0] gap x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED

  set gated [$macro_pin getNet]
  set driver [odb::dbInst_create $::block_handle $::memory_buffer "memory_clock_${index}_gated"]
  $driver setLocation [expr {$x + [[$gate getMaster] getWidth]}] $y
  $driver setPlacementStatus PLACED
  set net [odb::dbNet_create $::block_handle "memory_clock_${index}_net_gated"]
  $net setSigType CLOCK
  $gated setSigType CLOCK
  $macro_pin disconnect
  [$driver findITerm A] connect $gated
  [$driver findITerm Y] connect $net
  $macro_pin connect $net
}

# The chain from a tap to a memory pin, along x and then along y, with
# its first buffer at the tap
proc chain_memory {index pin net tap} {
  if {[dict exists $::memory_chains $index]} {
    set nets {}
    foreach inst [dict get $::memory_chains $index] {
      lappend nets [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
    }
    $pin disconnect
    foreach old $nets {
      odb::dbNet_destroy $old
    }
  }
  lassign $tap tx ty
  lassign [iterm_centre $pin] px py
  set length [expr {abs($px - $tx) + abs($py - $ty)}]
  set count [expr {max(1, int(ceil(double($length) / $::memory_step)))}]
  set chain {}
  set feed $net
  for {set i 0} {$i < $count} {incr i} {
    set along [expr {$length * $i / $count}]
    set dx [expr {min($along, abs($px - $tx))}]
    set dy [expr {$along - $dx}]
    set x [expr {$tx + ($px >= $tx ? $dx : -$dx)}]
    set y [expr {$ty + ($py >= $ty ? $dy : -$dy)}]
    set inst [odb::dbInst_create $::block_handle $::memory_buffer "memory_clock_${index}_$i"]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $feed
    set feed [odb::dbNet_create $::block_handle "memory_clock_${index}_net_$i"]
    $feed setSigType CLOCK
    [$inst findITerm Y] connect $feed
    lappend chain $inst
  }
  $pin connect $feed
  dict set ::memory_chains $index $chain
  return $count
}

# The few nets that the guess ranks first are tried in turn, and the
# memory stays on the one whose arrival, as timed, is nearest the
# target. Every chain loads the tree a little and moves the registers'
# mean, so the search runs twice, the second time against the mean
# that the first left.
set ::block_handle $block
set gate_delays [dict create]
set index 0
foreach item $::cpmd_memory_clocks {
  lassign $item inst_name net_name gate_name
  if {$gate_name ne ""} {
    place_gate $index [$block findInst $gate_name] [[$block findInst $inst_name] findITerm clk]

    # Gate and buffer at the fast corner, until the first chain is timed
    dict set gate_delays $inst_name 35.0
  } else {
    dict set gate_delays $inst_name 0.0
  }
  incr index
}

set record [open $reports/cts_memories.txt w]
puts $record [format "%-56s %5s %8s %8s %8s %8s %6s %6s  %s" memory pass target net_at memory_at distance chain gate tree_net]
foreach pass {1 2} {
  if {$pass > 1} {
    dict for {net_name tree} $trees {
      dict set trees $net_name [list [lindex $tree 0] [mean_register_arrival [lindex $tree 0]]]
    }
  }
  set index 0
  foreach item $::cpmd_memory_clocks {
    lassign $item inst_name net_name gate_name
    lassign [dict get $trees $net_name] nets mean
    set target [expr {$mean - $offset}]
    set pin [[$block findInst $inst_name] findITerm clk]
    set feed_pin $pin
    if {$gate_name ne ""} {
      set feed_pin [[$block findInst $gate_name] findITerm CLK]
    }
    lassign [iterm_centre $feed_pin] px py
    set best ""
    set best_error 1e9
    set gate_delay [dict get $gate_delays $inst_name]
    foreach candidate [lrange [candidate_nets $nets $px $py $target $reach $gate_delay] 0 7] {
      lassign $candidate net arrival distance tap
      chain_memory $index $feed_pin $net $tap
      set at [early_arrival $pin]
      if {abs($at - $target) < $best_error} {
        set best_error [expr {abs($at - $target)}]
        set best [list $net $arrival $distance $tap $at]
      }
      if {$best_error < 3.0} break
    }
    if {$best eq ""} {
      utl::error FLW 953 "cts: no tree net within reach of $inst_name"
    }
    lassign $best net arrival distance tap at
    set count [chain_memory $index $feed_pin $net $tap]
    if {$gate_name ne ""} {
      set gate_delay [expr {$at - [early_arrival $feed_pin]}]
      dict set gate_delays $inst_name $gate_delay
    }
    puts $record [format "%-56s %5d %8.1f %8.1f %8.1f %8.1f %6d %6.1f  %s" $inst_name $pass $target $arrival $at \
      [expr {double($distance) / $dbu}] $count $gate_delay [$net getName]]
    incr index
  }
}
detailed_placement
global_connect

# Arrivals once all memories hang on the tree
read_flow_constraints
puts $record ""
set means [dict create]
dict for {net_name tree} $trees {
  dict set means $net_name [mean_register_arrival [lindex $tree 0]]
}
foreach item $::cpmd_memory_clocks {
  lassign $item inst_name net_name gate_name
  set mean [dict get $means $net_name]
  set at [early_arrival [[$block findInst $inst_name] findITerm clk]]
  puts $record [format "%-56s early arrival %8.1f, %6.1f ahead of the registers' mean %8.1f" \
    $inst_name $at [expr {$mean - $at}] $mean]
}
close $record
utl::info FLW 954 "cts: [llength $::cpmd_memory_clocks] memory clocks on the register tree"

# --------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------

set_dont_use $::env(DONT_USE_CELLS)
report_checks -path_delay min -group_path_count 30 -format end -digits 1 > $reports/cts_hold_before.txt
report_checks -path_delay min -group_path_count 3 -fields {slew cap} -digits 1 >> $reports/cts_hold_before.txt
set before [llength [$block getInsts]]
repair_timing_helper
detailed_placement
check_placement -verbose

set hold_buffers 0
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    incr hold_buffers
  }
}
utl::info FLW 955 "cts: repair added [expr {[llength [$block getInsts]] - $before}] cells, $hold_buffers of them hold buffers"

report_clock_latency > $reports/cts_latency.txt
