# ====================================================================
# eco.tcl  Last setup and hold repair on the routed block
# ====================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set out_dir  $::env(ECO_DIR)
set block_name cpmd

source $platform/liberty_suppressions.tcl
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env(ECO_[string toupper $corner]_LIBS) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ECO_DB)

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE)

# The routed block's extraction, for each corner
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}

set block [ord::get_db_block]
set log [open $out_dir/eco.txt w]

proc note {text} {
  puts $::log $text
  flush $::log
  utl::info FLW 981 "eco: $text"
}

proc slack_summary {label} {
  note [format "%-10s setup WNS %8.1f TNS %10.1f, hold WNS %8.1f TNS %10.1f" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
}

# Place and master of every instance, to find what the repair moved
proc footprint {} {
  set state [dict create]
  foreach inst [$::block getInsts] {
    dict set state [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $state
}

# Worst hold slack from the decoder inputs and setup slack of the
# credit input
proc port_summary {label} {
  set hold [find_timing_paths -path_delay min -from $::port_inputs -group_path_count 1]
  set credit [find_timing_paths -path_delay max -from [get_ports dec_tx_credit] -group_path_count 1]
  note [format "%-10s dec_* hold WNS %8.1f at %s, dec_tx_credit setup WNS %8.1f" $label \
    [get_property $hold slack] [get_full_name [get_property $hold endpoint]] [get_property $credit slack]]
}

set port_inputs [get_ports $::env(ECO_PORT_HOLD_PORTS)]
slack_summary before
port_summary before

# --------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------

set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin  $::env(ECO_HOLD_MARGIN)

# The flow's extraction reads hold about 2 ps higher than the sign-off,
# so the registers behind the decoder inputs are repaired to a larger
# margin. Their hold uncertainty is raised by the difference for the
# repair only, and set back before any output is written.
set port_margin [expr {$::env(ECO_PORT_HOLD_MARGIN) - $hold_margin}]
set port_uncertainty [expr {$::env(ECO_HOLD_UNCERTAINTY) + $port_margin}]
set port_clock_pins {}
foreach inst [get_fanout -from $port_inputs -endpoints_only -only_cells] {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin is_register_clock]} {
      lappend port_clock_pins $pin
    }
  }
}
if {![llength $port_clock_pins]} {
  utl::error FLW 982 "eco: no register behind $::env(ECO_PORT_HOLD_PORTS)"
}
set_clock_uncertainty -hold $port_uncertainty $port_clock_pins
note [format "port margin: hold uncertainty %.1f ps at %d registers behind %s" \
  $port_uncertainty [llength $port_clock_pins] $::env(ECO_PORT_HOLD_PORTS)]
set setup_failing [expr {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $setup_margin}]
set hold_failing  [expr {[sta::time_sta_ui [sta::worst_slack_cmd min]] < $hold_margin}]

# --------------------------------------------------------------------
# Rail ends
# --------------------------------------------------------------------

# The rows beside a memory end at its halo, and the rails of such a row
# end are fed by the M5 straps of one side only. Clock buffers and
# clock gates draw most of a row's current: run s9 dropped 3.02% of VDD
# at two clock buffers 8 and 10 um from the strap that fed their row
# end. A clock cell farther than ECO_RAIL_END from that strap is moved
# towards it.
set dbu      [[ord::get_db_tech] getDbUnitsPerMicron]
set rail_end [expr {round($::env(ECO_RAIL_END) * $dbu)}]

set ::straps {}
foreach supply {VDD VSS} {
  set pieces {}
  foreach swire [[$block findNet $supply] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M5" || [$box getDY] <= [$box getDX]} continue
      lappend pieces [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
    }
  }
  if {![llength $pieces]} {
    utl::error FLW 983 "eco: no M5 strap of $supply"
  }
  dict set ::straps $supply $pieces
}

set ::row_ends {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box  [$inst getBBox]
  set halo [$inst getHalo]
  lappend ::row_ends [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box xMax] + [$halo xMax]}] \
                           [expr {[$box yMin] - [$halo yMin]}] [expr {[$box yMax] + [$halo yMax]}]]
}

# Distance from a point to the strap that feeds its rail, and the side
# of that strap, for the supply that is fed from farther away. A memory
# halo between the point and a strap cuts the rail there.
proc rail_feed {x y} {
  set worst {0 0}
  foreach supply {VDD VSS} {
    set west -1e12
    set east 1e12
    foreach piece [dict get $::straps $supply] {
      lassign $piece strap low high
      if {$y < $low || $y > $high} continue
      if {$strap <= $x && $strap > $west} {set west $strap}
      if {$strap >= $x && $strap < $east} {set east $strap}
    }
    foreach end $::row_ends {
      lassign $end left right low high
      if {$y < $low || $y > $high} continue
      if {$right <= $x && $right > $west} {set west -1e12}
      if {$left >= $x && $left < $east} {set east 1e12}
    }
    set feed [expr {$x - $west <= $east - $x ? [list [expr {$x - $west}] -1] : [list [expr {$east - $x}] 1]}]
    if {[lindex $feed 0] > [lindex $worst 0]} {
      set worst $feed
    }
  }
  return $worst
}

proc clock_cell {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return 1
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc far_clock_cells {} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || ![clock_cell $inst]} continue
    set box [$inst getBBox]
    set feed [rail_feed [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[lindex $feed 0] > $::rail_end} {
      lappend found [list $inst {*}$feed]
    }
  }
  return $found
}

set far [far_clock_cells]
note [format "rail ends: %d clock cells farther than %.1f um from their strap" [llength $far] $::env(ECO_RAIL_END)]

set changed 0
if {$setup_failing || $hold_failing || [llength $far]} {
  remove_fillers
  set before [footprint]
  global_route -start_incremental

  # Each far clock cell goes 1 um inside the rail end, and the
  # legalization below takes it to the nearest free site.
  foreach item $far {
    lassign $item inst distance side
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $side * ($distance - $rail_end + $dbu)}] $y
  }

  if {$setup_failing} {
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
  }
  repair_timing -hold -hold_margin $hold_margin -verbose

  # Ends that the repair leaves behind get a delay buffer at the pin,
  # one round at a time, while a round still gains.
  set buffer_cell $::env(ECO_HOLD_BUFFER)
  for {set round 0} {$round < 4} {incr round} {
    set ends {}
    foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 200 -endpoint_path_count 1] {
      lappend ends [get_full_name [get_property $path endpoint]]
    }
    if {![llength $ends]} break
    set index 0
    foreach end $ends {
      insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $end] \
        -buffer_name eco_hold_${round}_$index -net_name eco_hold_net_${round}_$index
      incr index
    }
    note "round $round: $index delay buffers at ends that missed hold"
  }

  # Cells that the repair left alone are held, so that only new and
  # resized cells move.
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
        && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  note [format "rail ends: %d clock cells moved, %d still farther than %.1f um" \
    [llength $far] [llength [far_clock_cells]] $::env(ECO_RAIL_END)]

  # Nets whose pins were added, resized or moved lose their wires, so
  # that the router lays them anew along the new guides.
  set after [footprint]
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
    incr changed
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  note "$changed cells added, resized or moved, [dict size $touched] nets to route again"

  global_route -end_incremental
  detailed_route -output_drc $out_dir/eco_drc.rpt -verbose 1
  filler_placement $::env(FILL_CELLS)
  check_placement -verbose
} else {
  note "nothing to repair"
}

unset_clock_uncertainty -hold $port_clock_pins
global_connect

# --------------------------------------------------------------------
# Outputs
# --------------------------------------------------------------------

# The database and the DEF are written before extraction, which drops
# the router's patches.
write_db $out_dir/$block_name.odb
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $out_dir/$block_name.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out_dir/$block_name.v
write_sdc -no_timestamp $out_dir/$block_name.sdc

if {$changed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out_dir/$block_name.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $out_dir/$block_name.spef
  }
} else {
  file copy -force $::env(ECO_SPEF) $out_dir/$block_name.spef
}
slack_summary after
port_summary after
close $log
