# ====================================================================
# report_corner.tcl  Timing and clocks of a routed design, one corner
# ====================================================================

# One corner is loaded in each session, as sign-off does, because a
# session with several mixes their clock latencies.
set platform $::env(FLOW_HOME)/platforms/asap7
set out_dir  $::env(REPORT_DIR)
file mkdir $out_dir

source $platform/liberty_suppressions.tcl
foreach lib $::env(REPORT_LIBS) {
  read_liberty $lib
}
read_db $::env(REPORT_DB)

set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
source $platform/setRC.tcl
if {[info exists ::env(REPORT_SPEF)] && [file exists $::env(REPORT_SPEF)]} {
  read_spef $::env(REPORT_SPEF)
} else {
  estimate_parasitics -placement
}

# --------------------------------------------------------------------
# Summary and worst paths
# --------------------------------------------------------------------

set summary [open $out_dir/summary.txt w]
foreach {name side command} {
  setup_wns_ps max worst_slack_cmd
  setup_tns_ps max total_negative_slack_cmd
  hold_wns_ps  min worst_slack_cmd
  hold_tns_ps  min total_negative_slack_cmd
} {
  puts $summary [format "%-18s %12.1f" $name [sta::time_sta_ui [sta::$command $side]]]
}

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out_dir/setup_paths.txt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out_dir/hold_paths.txt
report_checks -path_delay max -group_path_count 50 -format end -digits 1 > $out_dir/setup_ends.txt
report_checks -path_delay min -group_path_count 50 -format end -digits 1 > $out_dir/hold_ends.txt
report_clock_latency -digits 1 > $out_dir/clock_latency.txt

# --------------------------------------------------------------------
# Clock pins
# --------------------------------------------------------------------

# Register clock pins, each with its clock, late arrival and slew
set registers {}
foreach pin [get_pins -hierarchical */CLK] {
  set cell [get_cells -of_objects $pin]
  if {![regexp {^(SDF|DFF)} [get_property [get_lib_cells -of_objects $cell] name]]} continue
  set clocks [get_property $pin clocks]
  if {![llength $clocks]} continue
  lappend registers [list [get_full_name $cell] [get_name [lindex $clocks 0]] \
    [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise]]
}

set worst_slew 0.0
set means [dict create]
foreach item $registers {
  lassign $item cell clock arrival slew
  dict lappend means $clock $arrival
  set worst_slew [expr {max($worst_slew, $slew)}]
}
foreach clock [dict keys $means] {
  set values [dict get $means $clock]
  dict set means $clock [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}
puts $summary [format "%-18s %12.1f" clock_slew_ps $worst_slew]

# Registers on port paths, by their distance from the mean arrival of
# their clock. The bound is 5% of the period or 30 ps, the larger.
set port_cells [dict create]
foreach port [get_ports -quiet {smp_* dec_* apb_* irq}] {
  if {[get_property $port direction] eq "input"} {
    set paths [find_timing_paths -from $port -path_delay max -group_path_count 200 -endpoint_path_count 1]
    set side endpoint
  } else {
    set paths [find_timing_paths -to $port -path_delay max -group_path_count 1]
    set side startpoint
  }
  foreach path $paths {
    set pin [get_property $path $side]
    if {[get_property $pin is_port]} continue
    dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
  }
}

set port_file [open $out_dir/port_registers.txt w]
set worst_spread 0.0
set failing 0
foreach item $registers {
  lassign $item cell clock arrival slew
  if {![dict exists $port_cells $cell]} continue
  set period [get_property [get_clocks $clock] period]
  set bound [expr {max(0.05 * $period, 30.0)}]
  set spread [expr {$arrival - [dict get $means $clock]}]
  set worst_spread [expr {max($worst_spread, abs($spread))}]
  set verdict [expr {abs($spread) <= $bound ? "ok" : "over"}]
  if {$verdict eq "over"} {
    incr failing
  }
  puts $port_file [format "%-8s %8.1f %8.1f %-4s %s" $clock $arrival $spread $verdict $cell]
}
close $port_file
puts $summary [format "%-18s %12.1f" port_skew_ps $worst_spread]
puts $summary [format "%-18s %12d" port_skew_over $failing]
foreach clock [dict keys $means] {
  puts $summary [format "%-18s %12.1f" "mean_${clock}_ps" [dict get $means $clock]]
}
close $summary
