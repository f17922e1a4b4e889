# ====================================================================
# macros.tcl  Memory placement, halos and channel blockages
# ====================================================================

source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

proc number_after {name word} {
  if {$word ne "" && [regexp "${word}\[^0-9\]*(\[0-9\]+)" $name -> number]} {
    return $number
  }
  return ""
}

# --------------------------------------------------------------------
# Memories by role
# --------------------------------------------------------------------

# Each role is found by its master and an instance name pattern. The
# band (0 north, 1 south) and the order inside the band come from the
# numbers after the words that config.mk gives.
set placed 0
set plan [plan_layout]
foreach role {sample stack boundary apriori} {
  lassign $::env(SRAM_[string toupper $role]) master pattern band_word order_word
  set found {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] getName] eq $master && [string match $pattern $name]} {
      lappend found [list $inst $name]
    }
  }
  set slots [lsearch -all -inline -index 0 [dict get $plan slots] $role]
  if {[llength $found] != [llength $slots]} {
    utl::error FLW 911 "macros: [llength $found] $role memories ($master $pattern), the plan has [llength $slots]"
  }

  set by_band [dict create 0 {} 1 {}]
  set rank 0
  foreach item [lsort -index 1 -dictionary $found] {
    lassign $item inst name
    set band [number_after $name $band_word]
    if {$band eq ""} {
      set band [expr {2 * $rank / [llength $found]}]
    }
    dict lappend by_band $band [list $inst $name [number_after $name $order_word]]
    incr rank
  }

  foreach band {0 1} {
    set members [lsort -index 2 -dictionary [dict get $by_band $band]]
    set band_slots [lsearch -all -inline -index 1 $slots $band]
    if {[llength $members] != [llength $band_slots]} {
      utl::error FLW 912 "macros: band $band holds [llength $members] $role memories, the plan has [llength $band_slots]"
    }
    foreach member $members slot $band_slots {
      lassign $member inst name
      lassign $slot - - index x y orient
      place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
      $inst setPlacementStatus FIRM
      utl::info FLW 913 [format "macros: %-8s band %d slot %d %-6s at %8.3f %8.3f  %s" $role $band $index $orient $x $y $name]
      incr placed
    }
  }
}

# --------------------------------------------------------------------
# Halos and channels
# --------------------------------------------------------------------

set halo [expr {round($::plan_halo * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    odb::dbBox_create $inst $halo $halo $halo $halo
  }
}

# Soft blockages keep bulk logic out of the channels between facing
# pins, which the memories' own wires and hold buffers need.
foreach channel [dict get $plan channels] {
  lassign $channel cx0 cy0 cx1 cy1
  create_blockage -region [list [expr {$cx0 + $::plan_halo}] $cy0 [expr {$cx1 - $::plan_halo}] $cy1] -soft
}

# Density screens cap the cells over the strips where the engines'
# arrays meet their reductions, whose buses otherwise overflow the
# horizontal layers there.
foreach {sx0 sy0 sx1 sy1 percent} $::env(DENSITY_SCREENS) {
  create_blockage -region [list $sx0 $sy0 $sx1 $sy1] -max_density $percent
  utl::info FLW 915 "macros: density screen $sx0 $sy0 $sx1 $sy1 at $percent%"
}

utl::info FLW 914 "macros: $placed memories placed"
