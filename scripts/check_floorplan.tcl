# ====================================================================
# check_floorplan.tcl  Placed cpmd held to its floorplan and scan plan
# ====================================================================

set root     [file normalize [file join [file dirname [info script]] ..]]
set platform $::env(FLOW_HOME)/platforms/asap7
set def_file $::env(CHECK_DEF)

set limits {
  utilization_min 50.0
  utilization_max 72.0
  start_util      56.0
  start_spread    0.5
  die_area_max    71300
  aspect_min      1.0
  aspect_max      1.4
  channel         24.0
  facing          30.0
  row_min         14.0
  chains          16
  apb_chain       15
  spare_groups    48
}

# --------------------------------------------------------------------
# Inputs
# --------------------------------------------------------------------

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach sram {fakeram_256x128 fakeram7_64x256 fakeram7_128x64} {
  read_lef $platform/lef/$sram.lef
}
read_def $def_file

set settings [dict create]
set config [open [file join $root flow config.mk]]
foreach line [split [read $config] \n] {
  if {[regexp {^export\s+(\w+)\s+\??=\s*(.*)$} $line -> name value]} {
    dict set settings $name [string trim $value]
  }
}
close $config

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set core  [$block getCoreArea]
set failed 0

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc rule {name ok text} {
  puts [format "check_floorplan: %-4s %-14s %s" [expr {$ok ? "ok" : "FAIL"}] $name $text]
  if {!$ok} {
    incr ::failed
  }
}

# --------------------------------------------------------------------
# Outline
# --------------------------------------------------------------------

set width  [um [expr {[$core xMax] - [$core xMin]}]]
set height [um [expr {[$core yMax] - [$core yMin]}]]
set aspect [expr {$width / $height}]
rule aspect [expr {$aspect >= [dict get $limits aspect_min] && $aspect <= [dict get $limits aspect_max]}] \
  [format "core %.2f x %.2f um, width/height %.3f" $width $height $aspect]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match FILLER* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]
rule utilization [expr {$utilization >= [dict get $limits utilization_min] && $utilization <= [dict get $limits utilization_max]}] \
  [format "%.1f%% placed (cells %.0f um2, macros %.0f um2)" $utilization $cell_area $macro_area]
# Fixed outline against the floorplan settings
set die [$block getDieArea]
set die_box  [format "%.3f %.3f %.3f %.3f" [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
set core_box [format "%.3f %.3f %.3f %.3f" [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
set die_set  [format "%.3f %.3f %.3f %.3f" {*}[dict get $settings DIE_AREA]]
set core_set [format "%.3f %.3f %.3f %.3f" {*}[dict get $settings CORE_AREA]]
rule die_fixed [expr {$die_box eq $die_set}] "die $die_box um, set $die_set"
rule core_fixed [expr {$core_box eq $core_set}] "core $core_box um, set $core_set"
set die_area [expr {[um [expr {[$die xMax] - [$die xMin]}]] * [um [expr {[$die yMax] - [$die yMin]}]]}]
rule die_area [expr {$die_area <= [dict get $limits die_area_max]}] \
  [format "die %.1f um2, at most %.0f" $die_area [dict get $limits die_area_max]]

# Starting utilization of the synthesized netlist in the fixed core
set netlist_area 0.0
set netlist_cells 0
set unknown {}
set netlist [open $::env(CHECK_NETLIST)]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s+([A-Za-z_][A-Za-z0-9_]*)\s+\S+\s+\($} $line -> master_name]} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      lappend unknown $master_name
      continue
    }
    set netlist_area [expr {$netlist_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    incr netlist_cells
  }
}
close $netlist
set start_util [expr {100.0 * $netlist_area / ($width * $height)}]
rule netlist_read [expr {$netlist_cells > 0 && ![llength $unknown]}] \
  "$netlist_cells instances read from the synthesized netlist, [llength $unknown] of unknown masters [lrange $unknown 0 2]"
rule start_util [expr {abs($start_util - [dict get $limits start_util]) <= [dict get $limits start_spread]}] \
  [format "%.2f%% starting utilization (%.0f um2), outline sized at %.0f%%" $start_util $netlist_area [dict get $limits start_util]]

# --------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------

# The pin edge of a memory: its pins lie on the master's left edge, so
# orientations that mirror in x turn them to the east.
proc pin_side {inst} {
  return [expr {[$inst getOrient] in {MY R180} ? "east" : "west"}]
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list $inst [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}
rule macro_count [expr {[llength $macros] == 16}] "[llength $macros] memories"

set bad_orient {}
set bad_place {}
set no_halo {}
foreach macro $macros {
  lassign $macro inst x0 y0 x1 y1
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    lappend bad_orient [$inst getName]
  }
  if {![$inst isFixed] || $x0 < [um [$core xMin]] - 1e-6 || $x1 > [um [$core xMax]] + 1e-6 ||
      $y0 < [um [$core yMin]] - 1e-6 || $y1 > [um [$core yMax]] + 1e-6} {
    lappend bad_place [$inst getName]
  }
  if {[$inst getHalo] eq "NULL"} {
    lappend no_halo [$inst getName]
  }
}
rule macro_orient [expr {![llength $bad_orient]}] "upright or mirrored, pins on a vertical edge [lrange $bad_orient 0 2]"
rule macro_place [expr {![llength $bad_place]}] "fixed inside the core [lrange $bad_place 0 2]"
rule macro_halo [expr {![llength $no_halo]}] "every memory has a halo [lrange $no_halo 0 2]"

# The router reaches an M4 pin only on an M4 track, and two memories
# that nearly touch break the spacing of their obstructions.
lassign [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridPatternY 0] track_origin - track_pitch
set off_track {}
set too_close {}
foreach macro $macros {
  set inst [lindex $macro 0]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
    set box [$iterm getBBox]
    if {(([$box yMin] + [$box yMax]) / 2 - $track_origin) % $track_pitch != 0} {
      lappend off_track [$inst getName]
      break
    }
  }
  foreach other $macros {
    if {[lindex $other 0] eq $inst} continue
    lassign $macro - ax0 ay0 ax1 ay1
    lassign $other - bx0 by0 bx1 by1
    set gap [expr {max($bx0 - $ax1, $ax0 - $bx1, $by0 - $ay1, $ay0 - $by1)}]
    if {$gap < 0.1} {
      lappend too_close [$inst getName]
      break
    }
  }
}
rule pin_tracks [expr {![llength $off_track]}] "memory pins on M4 tracks [lrange $off_track 0 2]"
rule macro_gap [expr {![llength $too_close]}] "memories 0.1 um apart at least [lrange $too_close 0 2]"

# In front of each pin edge: no macro within the channel, and no back
# of a macro within the facing distance.
set crowded {}
set backs {}
foreach macro $macros {
  lassign $macro inst x0 y0 x1 y1
  set side [pin_side $inst]
  foreach other $macros {
    lassign $other peer px0 py0 px1 py1
    if {$peer eq $inst || $py1 <= $y0 + 1e-6 || $py0 >= $y1 - 1e-6} continue
    if {$side eq "east" && $px0 >= $x1 - 1e-6} {
      set gap [expr {$px0 - $x1}]
      set facing_pins [expr {[pin_side $peer] eq "west"}]
    } elseif {$side eq "west" && $px1 <= $x0 + 1e-6} {
      set gap [expr {$x0 - $px1}]
      set facing_pins [expr {[pin_side $peer] eq "east"}]
    } else {
      continue
    }
    if {$gap < [dict get $limits channel] - 0.06} {
      lappend crowded [format "%s %.1f um" [$inst getName] $gap]
    }
    if {!$facing_pins && $gap < [dict get $limits facing]} {
      lappend backs [format "%s faces %s at %.1f um" [$inst getName] [$peer getName] $gap]
    }
  }
  set edge [expr {$side eq "east" ? $x1 : $x0}]
  set toward [expr {$side eq "east" ? [um [$core xMax]] : [um [$core xMin]]}]
  if {abs($edge - $toward) < 0.01} {
    lappend crowded "[$inst getName] pins on the core edge"
  }
}
rule pin_channel [expr {![llength $crowded]}] "[dict get $limits channel] um clear in front of every pin edge [lrange $crowded 0 1]"
rule pin_facing [expr {![llength $backs]}] "no macro back within [dict get $limits facing] um of a pin edge [lrange $backs 0 1]"

set short_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set length [um [expr {[$box xMax] - [$box xMin]}]]
  if {$length < [dict get $limits row_min]} {
    lappend short_rows [format "%s %.1f um" [$row getName] $length]
  }
}
rule row_length [expr {![llength $short_rows]}] "rows at least [dict get $limits row_min] um long, [llength $short_rows] shorter [lrange $short_rows 0 1]"

# --------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------

set wrong_side {}
set pin_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [$bterm getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set die [$block getDieArea]
  if {$x <= [um [$die xMin]] + 0.5} {
    set side west
  } elseif {$x >= [um [$die xMax]] - 0.5} {
    set side east
  } elseif {$y <= [um [$die yMin]] + 0.5} {
    set side south
  } else {
    set side north
  }
  set want [expr {[string match smp_* $name] ? "west" : [string match dec_* $name] ? "east" : "south"}]
  if {$side ne $want} {
    lappend wrong_side "$name $side"
  }
  incr pin_count
}
rule pin_sides [expr {![llength $wrong_side]}] "$pin_count pins on their edges [lrange $wrong_side 0 2]"

set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend supply_layers [[$box getTechLayer] getName]
      }
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
rule supply_pins [expr {$supply_layers eq "M9"}] "supply pins on $supply_layers"

# --------------------------------------------------------------------
# Routing layers
# --------------------------------------------------------------------

set layers "[dict get $settings MIN_ROUTING_LAYER]-[dict get $settings MAX_ROUTING_LAYER]"
rule route_layers [expr {$layers eq "M2-M7"}] "signals on $layers, clocks from [dict get $settings MIN_CLK_ROUTING_LAYER]"

# --------------------------------------------------------------------
# Scan chains
# --------------------------------------------------------------------

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc clock_root {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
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
    if {$iterm eq "NULL"} {
      return ""
    }
    set net [$iterm getNet]
  }
  return ""
}

proc is_flop {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

proc first_stage {inst clock} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  if {[llength [$net getBTerms]] > 0} {
    return [expr {[[lindex [$net getBTerms] 0] getName] in {core_rst_n presetn}}]
  }
  set driver [driver_of $net]
  return [expr {$driver ne "" && [is_flop [$driver getInst]] &&
                [clock_root [[[$driver getInst] findITerm CLK] getNet]] ne $clock}]
}

# What a net leads to through repeaters alone: scan inputs of flops
# and scan output ports. A link of a chain reaches exactly one.
proc reach {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend queue $out
        }
      }
    }
  }
  return $found
}

set seen [dict create]
set chain_faults {}
set lengths {}
for {set chain 0} {$chain < [dict get $limits chains]} {incr chain} {
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  if {$in_port eq "NULL"} {
    lappend chain_faults "no scan_in\[$chain\]"
    continue
  }
  set net [$in_port getNet]
  set flops {}
  set ended ""
  for {set step 0} {$step < 100000} {incr step} {
    set hops [reach $net]
    if {[llength $hops] != 1} {
      lappend chain_faults "chain $chain forks or stops after [llength $flops] flops"
      break
    }
    lassign [lindex $hops 0] kind target
    if {$kind eq "port"} {
      set ended $target
      break
    }
    if {[dict exists $seen [$target getName]]} {
      lappend chain_faults "chain $chain loops at [$target getName]"
      break
    }
    dict set seen [$target getName] $chain
    lappend flops $target
    set net [[$target findITerm QN] getNet]
  }
  if {$ended ne "scan_out\[$chain\]"} {
    lappend chain_faults "chain $chain ends at '$ended'"
  }
  if {![llength $flops]} continue
  set want [expr {$chain == [dict get $limits apb_chain] ? "pclk" : "core_clk"}]
  set clocks [lsort -unique [lmap inst $flops {clock_root [[$inst findITerm CLK] getNet]}]]
  if {$clocks ne $want} {
    lappend chain_faults "chain $chain on $clocks, not $want"
  }
  if {[first_stage [lindex $flops end] $want]} {
    lappend chain_faults "chain $chain ends on the first stage [[lindex $flops end] getName]"
  }
  lappend lengths [llength $flops]
}

set crowded_outputs {}
for {set chain 0} {$chain < [dict get $limits chains]} {incr chain} {
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  if {[llength [$net getBTerms]] != 1 || [llength [$net getITerms]] != 1} {
    lappend crowded_outputs "scan_out\[$chain\]"
  }
}

set loose 0
set plain_bad {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master] && ![dict exists $seen [$inst getName]]} {
    incr loose
  }
  # Spare flops stay out of scan, ahead of any ECO that uses them
  if {[string match DFF* $master] && ![string match spare_* [$inst getName]]} {
    set name [string map {\\ {}} [$inst getName]]
    set allowed 0
    foreach pattern [dict get $settings SCAN_EXCLUDE] {
      if {[string match $pattern $name]} {
        set allowed 1
      }
    }
    if {!$allowed} {
      lappend plain_bad $name
    }
  }
}
set span [expr {[llength $lengths] ? "[tcl::mathfunc::min {*}$lengths]..[tcl::mathfunc::max {*}$lengths]" : "no"}]
rule chains [expr {![llength $chain_faults]}] "[llength $lengths] chains of $span flops [lrange $chain_faults 0 2]"
rule scan_outputs [expr {![llength $crowded_outputs]}] "each scan output net holds its port and driver alone [lrange $crowded_outputs 0 2]"
rule chained_flops [expr {$loose == 0}] "$loose scan flops outside the chains"
rule plain_flops [expr {![llength $plain_bad]}] "flops outside scan are the synchronizers only [lrange $plain_bad 0 2]"

# --------------------------------------------------------------------
# Spare cells
# --------------------------------------------------------------------

# Every group holds the same cells, fixed, RVT, with each input on one
# of the group's own tie nets and every other output open. After a
# metal-only ECO, a spare pin that its connection list joins must be on
# exactly the listed net instead.
set groups [dict create]
set spare_faults {}
set spare_joins [dict create]
if {[info exists ::env(CHECK_CONNECTIONS)] && $::env(CHECK_CONNECTIONS) ne ""} {
  set list_file [open $::env(CHECK_CONNECTIONS)]
  foreach line [split [string trim [read $list_file]] \n] {
    lassign [split $line \t] action inst pin net
    if {$action eq "join" && [string match spare_* $inst]} {
      dict set spare_joins $inst/$pin $net
    }
  }
  close $list_file
  if {![dict size $spare_joins]} {
    lappend spare_faults "no spare pin in $::env(CHECK_CONNECTIONS)"
  }
}
set joined 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^spare_([^_]+)_([a-z]+[0-9]+)$} $name -> group role]} continue
  set master [[$inst getMaster] getName]
  dict lappend groups $group "$role $master"
  if {[$inst getPlacementStatus] ni {FIRM LOCKED} || ![string match *_ASAP7_75t_R $master]} {
    lappend spare_faults "$name [$inst getPlacementStatus] $master"
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
    set net [$iterm getNet]
    set pin_name $name/[[$iterm getMTerm] getName]
    if {[dict exists $spare_joins $pin_name]} {
      if {$net eq "NULL" || [$net getName] ne [dict get $spare_joins $pin_name]} {
        lappend spare_faults "$pin_name on [expr {$net eq "NULL" ? "no net" : [$net getName]}], listed on [dict get $spare_joins $pin_name]"
      }
      incr joined
      continue
    }
    set tie_net [expr {$net ne "NULL" && [string match "spare_${group}_tie*" [$net getName]]}]
    if {[$iterm isOutputSignal] ? ($net ne "NULL" && !($tie_net && [string match tie* $role])) : !$tie_net} {
      lappend spare_faults "$name/[[$iterm getMTerm] getName] on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
    }
  }
}
set contents [lsort -unique [lmap {group cells} $groups {lsort $cells}]]
rule spare_groups [expr {[dict size $groups] == [dict get $limits spare_groups] && [llength $contents] == 1}] \
  "[dict size $groups] spare groups of [llength [lindex $contents 0]] cells, [llength $contents] kinds of group"
rule spare_cells [expr {[dict size $groups] && ![llength $spare_faults] && $joined == [dict size $spare_joins]}] \
  "spare cells fixed, RVT, inputs tied and outputs open but $joined listed pins [lrange $spare_faults 0 2]"

puts "check_floorplan: [expr {$failed ? "FAIL, $failed rules" : "PASS"}]"
exit [expr {$failed ? 1 : 0}]
