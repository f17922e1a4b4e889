# ====================================================================
# views_compare.tcl  Port timing of the flat block or its model
# ====================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set side     $::env(COMPARE_SIDE)
set out_dir  [file dirname $::env(COMPARE_OUT)]

source $platform/liberty_suppressions.tcl

# --------------------------------------------------------------------
# Design
# --------------------------------------------------------------------

foreach lef $::env(COMPARE_LEFS) {
  read_lef $lef
}

if {$side eq "flat"} {
  foreach lib $::env(COMPARE_LIBS) {
    read_liberty $lib
  }
  read_verilog $::env(COMPARE_NETLIST)
  link_design cpmd
} else {
  # The parent holds one instance of the model, its ports wired one to
  # one to the parent's ports of the same names.
  read_liberty $::env(COMPARE_MODEL)
  set source [open $::env(COMPARE_NETLIST)]
  set declarations {}
  while {[gets $source line] >= 0} {
    if {[regexp {^\s*(input|output)\s+(\[[0-9:]+\]\s+)?(\w+)\s*;} $line -> direction range name]} {
      lappend declarations [list $direction [string trim $range] $name]
    } elseif {[llength $declarations]} {
      break
    }
  }
  close $source
  if {![llength $declarations]} {
    error "no port declarations in $::env(COMPARE_NETLIST)"
  }

  set names [lmap entry $declarations { lindex $entry 2 }]
  set wrapper [open $out_dir/cpmd_parent.v w]
  puts $wrapper "module cpmd_parent ([join $names {, }]);"
  foreach entry $declarations {
    puts $wrapper "  [join [lrange $entry 0 1] { }] [lindex $entry 2];"
  }
  puts $wrapper "  cpmd u_block ([join [lmap name $names { string cat .$name ($name) }] {, }]);"
  puts $wrapper "endmodule"
  close $wrapper

  read_verilog $out_dir/cpmd_parent.v
  link_design cpmd_parent
}

# --------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------

# Clocks, mode pins, loads and derates come from the view's own
# constraints. The port budgets and the uncertainty are left out, so
# that each figure counts from the clock edge at the block's pin.
set kept {create_clock set_propagated_clock set_case_analysis set_load set_timing_derate}
set source [open $::env(COMPARE_SDC)]
set text [string map [list "\\\n" " "] [read $source]]
close $source
foreach line [split $text "\n"] {
  set command [lindex [split [string trim $line]] 0]
  # The model's arcs take the parent's derates, and the memories'
  # own derates are already inside its checks.
  if {$side eq "model" && [string match "*get_lib_cells*" $line]} continue
  if {$command in $kept} {
    eval $line
  }
}

if {$side eq "flat"} {
  read_spef $::env(COMPARE_SPEF)
}
set_clock_latency -source 0 [all_clocks]

# --------------------------------------------------------------------
# Port figures
# --------------------------------------------------------------------

# Each sampled port gets a zero delay on its clock. With no
# uncertainty, the slacks of its paths within that clock then give
# setup and hold at an input, and the latest and earliest
# clock-to-output at an output.
proc worst_slack {port clock delay_side} {
  if {[get_property $port direction] eq "input"} {
    set ends [list -from $port -to [get_clocks $clock]]
  } else {
    set ends [list -from [get_clocks $clock] -to $port]
  }
  set paths [find_timing_paths {*}$ends -path_delay $delay_side -group_path_count 1]
  if {![llength $paths]} {
    error "no [expr {$delay_side eq {max} ? {setup} : {hold}}] path at [get_full_name $port]"
  }
  return [get_property [lindex $paths 0] slack]
}

set figures [open $::env(COMPARE_OUT) w]
foreach {name clock} $::env(COMPARE_PORTS) {
  set port [get_ports $name]
  if {![llength $port]} {
    error "no port $name"
  }
  set period [get_property [get_clocks $clock] period]
  if {[get_property $port direction] eq "input"} {
    set_input_delay 0 -clock $clock $port
    set setup [expr {$period - [worst_slack $port $clock max]}]
    set hold  [expr {-[worst_slack $port $clock min]}]
    puts $figures [format "%s\tinput\t%s\tsetup\t%.1f" $name $clock $setup]
    puts $figures [format "%s\tinput\t%s\thold\t%.1f" $name $clock $hold]
  } else {
    set_output_delay 0 -clock $clock $port
    set latest   [expr {$period - [worst_slack $port $clock max]}]
    set earliest [worst_slack $port $clock min]
    puts $figures [format "%s\toutput\t%s\tclock_to_output_max\t%.1f" $name $clock $latest]
    puts $figures [format "%s\toutput\t%s\tclock_to_output_min\t%.1f" $name $clock $earliest]
  }
}
close $figures
