# ====================================================================
# metal_eco.tcl  STATUS bit 3 on spare cells, metal layers only
# ====================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set out_dir  $::env(METAL_ECO_DIR)
set step     $::env(METAL_ECO_STEP)
file mkdir $out_dir

if {$step ne "extract"} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach sram {fakeram_256x128 fakeram7_64x256 fakeram7_128x64} {
    read_lef $platform/lef/$sram.lef
  }
}

proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

proc find_inst {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [plain_name $inst]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 980 "metal_eco: [llength $found] cells match $pattern"
  }
  return [lindex $found 0]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc input_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      lappend pins $iterm
    }
  }
  return $pins
}

# Routing levels that a net's wiring uses
proc wire_levels {net} {
  set levels {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $levels
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [[$shape getVia] getTechVia]
      }
      lappend levels [[$via getBottomLayer] getRoutingLevel] [[$via getTopLayer] getRoutingLevel]
    } else {
      lappend levels [[$shape getTechLayer] getRoutingLevel]
    }
  }
  return [lsort -integer -unique $levels]
}

# ====================================================================
# Patch
# ====================================================================

if {$step eq "patch"} {
  read_def $::env(METAL_ECO_BASE_DEF)
  set block [ord::get_db_block]
  set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

  # ------------------------------------------------------------------
  # Read data bit 3 ahead of the hold mux
  # ------------------------------------------------------------------

  # The apb_prdata flops load on quick through a mux on pclk. Of the
  # bit 3 mux inputs, the enable nets are shared with the other bits
  # and the hold input comes back from the flop's own output, so the
  # read data is the one input left.
  set data_flop [find_inst {u_control.u_apb_regs.apb_prdata\[3\]$*}]
  set hold_mux  [driver [[$data_flop findITerm D] getNet]]
  set flop_out  [output_net $data_flop]

  set shared_nets {}
  foreach bit {2 4} {
    set other [driver [[[find_inst "u_control.u_apb_regs.apb_prdata\\\[$bit\\\]\$*"] findITerm D] getNet]]
    foreach iterm [input_pins $other] {
      lappend shared_nets [$iterm getNet]
    }
  }

  set read_pins {}
  foreach iterm [input_pins $hold_mux] {
    set net [$iterm getNet]
    set source [driver $net]
    set feedback [expr {$net eq $flop_out || ($source ne "NULL" && [output_net $data_flop] in \
                        [lmap pin [input_pins $source] {$pin getNet}])}]
    if {$net ni $shared_nets && !$feedback} {
      lappend read_pins $iterm
    }
  }
  if {[llength $read_pins] != 1} {
    utl::error FLW 981 "metal_eco: [llength $read_pins] read data inputs on [plain_name $hold_mux]"
  }
  set mux_pin       [lindex $read_pins 0]
  set read_data_old [$mux_pin getNet]

  # ------------------------------------------------------------------
  # STATUS decode and the synchronized core-alive bit
  # ------------------------------------------------------------------

  # STATUS bits 0 and 1 each enter their read mux in an OR group with
  # the address decode, which is low only at index 2. The two nets
  # that both groups share are that decode, inverted.
  set decode {}
  foreach status {status_cfg_valid status_link_up} {
    set status_net [output_net [find_inst "u_control.u_apb_regs.$status\$*"]]
    foreach iterm [$status_net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set group [string index [[$iterm getMTerm] getName] 0]
      set nets {}
      foreach pin [input_pins [$iterm getInst]] {
        if {[string index [[$pin getMTerm] getName] 0] eq $group && [$pin getNet] ne $status_net} {
          lappend nets [$pin getNet]
        }
      }
      if {[llength $nets] == 2} {
        lappend decode [lsort $nets]
      }
    }
  }
  set decode [lsort -unique $decode]
  if {[llength $decode] != 1} {
    utl::error FLW 982 "metal_eco: no address decode shared by STATUS bits 0 and 1 ($decode)"
  }
  lassign [lindex $decode 0] not_status_a not_status_b

  # Scan flops have QN only. Synthesis keeps register polarity, so the
  # hold stage's QN is the inverted core-alive bit.
  set alive_flop [find_inst {u_control.u_apb_regs.u_alive_sync.hold_stage$*}]
  set alive_low  [[$alive_flop findITerm QN] getNet]

  # ------------------------------------------------------------------
  # Spare group
  # ------------------------------------------------------------------

  # The group nearest the hold mux, the decode drivers and the alive
  # flop, with both of its cells still tied off
  set targets [list $hold_mux $alive_flop [driver $not_status_a] [driver $not_status_b] [driver $read_data_old]]
  set target_x 0
  set target_y 0
  foreach inst $targets {
    lassign [$inst getLocation] x y
    incr target_x $x
    incr target_y $y
  }
  set target_x [expr {$target_x / [llength $targets]}]
  set target_y [expr {$target_y / [llength $targets]}]

  proc spare_free {inst} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        return 0
      }
      if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_*_tie*_net [$net getName]])} {
        return 0
      }
    }
    return 1
  }

  set best {}
  foreach inst [$block getInsts] {
    if {![regexp {^spare_([^_]+)_(ao0)$} [$inst getName] -> group]} continue
    set nor [$block findInst spare_${group}_nor0]
    if {$nor eq "NULL" || ![spare_free $inst] || ![spare_free $nor]} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
    if {![llength $best] || $distance < [lindex $best 0]} {
      set best [list $distance $group $inst $nor]
    }
  }
  if {![llength $best]} {
    utl::error FLW 983 "metal_eco: no free spare group"
  }
  lassign $best distance group spare_ao spare_nor
  puts [format "metal_eco: group %s, %.1f um from the read logic at (%.1f, %.1f)" $group \
        [expr {double($distance) / $dbu}] [expr {double($target_x) / $dbu}] [expr {double($target_y) / $dbu}]]

  # ------------------------------------------------------------------
  # Connections
  # ------------------------------------------------------------------

  # read_data3_new = read_data3_old | (is_status & ~alive_sync)
  #   spare NOR2:  is_status       = ~(not_status_a | not_status_b)
  #   spare AO21:  read_data3_new  = is_status & ~alive_sync | read_data3_old
  set status_select [odb::dbNet_create $block eco_status_select]
  set read_data_new [odb::dbNet_create $block eco_read_data_3]
  foreach net [list $status_select $read_data_new] {
    $net setSigType SIGNAL
  }

  set connections {}
  proc cut {iterm} {
    lappend ::connections [list cut [plain_name [$iterm getInst]] [[$iterm getMTerm] getName] [plain_name [$iterm getNet]]]
    $iterm disconnect
  }
  proc join_pin {iterm net} {
    $iterm connect $net
    lappend ::connections [list join [plain_name [$iterm getInst]] [[$iterm getMTerm] getName] [plain_name $net]]
  }

  cut $mux_pin
  join_pin $mux_pin $read_data_new
  foreach {inst pin net} [list \
      $spare_nor A  $not_status_a \
      $spare_nor B  $not_status_b \
      $spare_ao  A1 $status_select \
      $spare_ao  A2 $alive_low \
      $spare_ao  B  $read_data_old] {
    set iterm [$inst findITerm $pin]
    cut $iterm
    join_pin $iterm $net
  }
  join_pin [$spare_nor findITerm Y] $status_select
  join_pin [$spare_ao findITerm Y] $read_data_new

  set list_file [open $out_dir/connections.tsv w]
  foreach connection $connections {
    puts "metal_eco: [join $connection { }]"
    puts $list_file [join $connection \t]
  }
  close $list_file

  # ------------------------------------------------------------------
  # Changed nets
  # ------------------------------------------------------------------

  # A changed net keeps its base wiring, and the router adds and trims
  # branches on M2 to M5 only. A net with wiring above M5 is refused
  # all the same, because the router may move any of its wire.
  set changed [lsort -unique [lmap connection $connections {lindex $connection 3}]]
  set names_file [open $out_dir/changed_nets.txt w]
  foreach name $changed {
    set net [$block findNet $name]
    set levels [wire_levels $net]
    puts "metal_eco: net $name, [llength [$net getITerms]] pins, base wiring on levels $levels"
    if {[llength $levels] && [lindex $levels end] > 5} {
      utl::error FLW 984 "metal_eco: changed net $name has wiring above M5"
    }
    puts $names_file $name
  }
  close $names_file
  write_def $out_dir/patched.def
}

# ====================================================================
# Route
# ====================================================================

# Every net outside the change is held as special wiring, so that the
# router can neither route nor push it. The router moves neighbours and
# clock trunks otherwise, even with their wires marked FIXED.
#
# The changed nets keep their base wiring as regular wiring. The router
# loads it, trims the branches that end on cut pins and adds branches
# to the new pins only. Routed whole, these nets got new access points
# on the pins of ordinary cells, which moves their V1 and M1.
if {$step eq "route"} {
  read_def $out_dir/patched.def
  set block [ord::get_db_block]
  set changed [split [string trim [read [set file [open $out_dir/changed_nets.txt]]]] \n]
  close $file

  set held 0
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [plain_name $net] in $changed} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set special [odb::dbSWire_create $net ROUTED]
      $shapes begin $wire
      while {[$shapes next $shape]} {
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          lassign [$shape getViaXY] x y
          odb::dbSBox_create $special $via $x $y NONE
        } else {
          odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
            [$shape xMax] [$shape yMax] NONE
        }
      }
      odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
  }
  puts "metal_eco: $held nets held as special wiring, [llength $changed] to route"

  set_routing_layers -signal M2-M5
  global_route -guide_file $out_dir/route.guide -verbose
  detailed_route -bottom_routing_layer M2 -top_routing_layer M5 \
    -output_drc $out_dir/route_drc.rpt -verbose 1
  if {[file size $out_dir/route_drc.rpt]} {
    utl::error FLW 985 "metal_eco: router violations left, see route_drc.rpt"
  }
  write_def $out_dir/scratch.def
}

# ====================================================================
# Outputs
# ====================================================================

# Database and netlist of the spliced layout, once its wiring has no
# open, dead end or ring
if {$step eq "outputs"} {
  read_def $out_dir/cpmd.def
  source $::env(METAL_ECO_WIRING_CHECK)
  write_db $out_dir/cpmd.odb
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $out_dir/cpmd.v
}

# ====================================================================
# Extraction
# ====================================================================

# The session in which the final report or the ECO stage wrote the
# hand-off extraction, with both corners' libraries, the constraints
# and the layer values. Without the libraries and the layer values the
# extraction cuts the wires into other pieces, and nearly every net's
# resistance changes.
if {$step eq "extract"} {
  source $platform/liberty_suppressions.tcl
  define_corners slow fast
  foreach corner {slow fast} {
    foreach lib $::env(METAL_ECO_[string toupper $corner]_LIBS) {
      read_liberty -corner $corner $lib
    }
  }
  read_db $out_dir/cpmd.odb
  read_sdc $::env(METAL_ECO_SDC)
  source $platform/setRC.tcl
  source $::env(METAL_ECO_RC)
  set_propagated_clock [all_clocks]
  global_connect

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out_dir/cpmd.spef
}

# ====================================================================
# Timing
# ====================================================================

# One corner a session in the functional mode, with the worst paths
# through the spare cells that the ECO connects
if {$step eq "timing"} {
  set corner $::env(METAL_ECO_CORNER)
  source $platform/liberty_suppressions.tcl
  foreach lib $::env(METAL_ECO_LIBS) {
    read_liberty $lib
  }
  read_def $out_dir/cpmd.def
  set ::clock_tree_built 1
  read_sdc $::env(METAL_ECO_SDC)
  source $platform/setRC.tcl
  read_spef $::env(METAL_ECO_SPEF)

  set report [open $out_dir/timing_$corner.txt w]
  foreach {name side command} {
    setup_wns_ps max worst_slack_cmd
    setup_tns_ps max total_negative_slack_cmd
    hold_wns_ps  min worst_slack_cmd
    hold_tns_ps  min total_negative_slack_cmd
  } {
    puts $report [format "%-18s %12.1f" $name [sta::time_sta_ui [sta::$command $side]]]
  }
  set read_pin [get_pins {u_control.u_apb_regs.apb_prdata\[3\]$*/D}]
  foreach side {max min} {
    foreach path [find_timing_paths -to $read_pin -path_delay $side] {
      puts $report [format "%-18s %12.1f" read_data_3_$side [sta::time_sta_ui [$path slack]]]
    }
  }

  set spare_outputs {}
  if {[file exists $out_dir/connections.tsv]} {
    foreach line [split [string trim [read [set list_file [open $out_dir/connections.tsv]]]] \n] {
      lassign [split $line \t] action inst pin net
      if {$action eq "join" && $pin eq "Y"} {
        lappend spare_outputs [get_pins $inst/$pin]
      }
    }
    close $list_file
  }
  close $report
  report_checks -path_delay max -to $read_pin -digits 1 -fields {slew cap} > $out_dir/timing_${corner}_read_setup.txt
  report_checks -path_delay min -to $read_pin -digits 1 -fields {slew cap} > $out_dir/timing_${corner}_read_hold.txt
  file delete $out_dir/timing_${corner}_spare_setup.txt $out_dir/timing_${corner}_spare_hold.txt
  foreach pin $spare_outputs {
    report_checks -path_delay max -through $pin -digits 1 -fields {slew cap} >> $out_dir/timing_${corner}_spare_setup.txt
    report_checks -path_delay min -through $pin -digits 1 -fields {slew cap} >> $out_dir/timing_${corner}_spare_hold.txt
  }
}
