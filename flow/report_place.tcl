# ====================================================================
# report_place.tcl  Timing of a placed design, by unit
# ====================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set out_dir  $::env(REPORT_DIR)

foreach lib $::env(REPORT_LIBS) {
  read_liberty $lib
}
read_db $::env(REPORT_DB)

# After the clock tree the constraints take its latencies and count
# the port budgets from the mean arrival.
set ::clock_tree_built [expr {[info exists ::env(REPORT_TREE)] && $::env(REPORT_TREE)}]
read_sdc $::env(REPORT_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# --------------------------------------------------------------------
# Summary
# --------------------------------------------------------------------

set summary [open $out_dir/summary.txt w]
foreach {name side command} {
  setup_wns_ps max worst_slack_cmd
  setup_tns_ps max total_negative_slack_cmd
  hold_wns_ps  min worst_slack_cmd
  hold_tns_ps  min total_negative_slack_cmd
} {
  puts $summary [format "%-14s %12.1f" $name [sta::time_sta_ui [sta::$command $side]]]
}
close $summary

report_checks -path_delay max -group_path_count 20 -format end > $out_dir/setup_ends.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $out_dir/setup_paths.txt
report_checks -path_delay min -group_path_count 10 -format end > $out_dir/hold_ends.txt

# --------------------------------------------------------------------
# Port paths
# --------------------------------------------------------------------

set ports [open $out_dir/ports.txt w]
foreach group {smp_* dec_* apb_* irq scan_*} {
  set inputs  [get_ports -quiet $group -filter "direction == input"]
  set outputs [get_ports -quiet $group -filter "direction == output"]
  foreach {way list} [list in $inputs out $outputs] {
    if {![llength $list]} continue
    set paths [expr {$way eq "in" ? [find_timing_paths -from $list -path_delay max] : [find_timing_paths -to $list -path_delay max]}]
    if {![llength $paths]} continue
    set path [lindex $paths 0]
    puts $ports [format "%-8s %-4s worst %8.1f ps at %s" $group $way [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
}
close $ports

# --------------------------------------------------------------------
# Worst endpoints by unit
# --------------------------------------------------------------------

set units [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max 0] {
  set pin  [get_full_name [get_property $path endpoint]]
  set cell [lindex [split [string map {\\ {}} $pin] /] 0]
  set unit [join [lrange [split $cell .] 0 end-1] .]
  set unit [join [lrange [split $unit .] 0 2] .]
  if {$unit eq ""} {
    set unit "(top)"
  }
  set slack [get_property $path slack]
  if {![dict exists $units $unit]} {
    dict set units $unit [list $slack 0 $pin]
  }
  lassign [dict get $units $unit] worst count worst_pin
  if {$slack < $worst} {
    set worst $slack
    set worst_pin $pin
  }
  dict set units $unit [list $worst [incr count] $worst_pin]
}
set ranked [lsort -real -index 1 [lmap unit [dict keys $units] {list $unit [lindex [dict get $units $unit] 0]}]]
set by_unit [open $out_dir/units.txt w]
foreach item $ranked {
  lassign [dict get $units [lindex $item 0]] slack count pin
  puts $by_unit [format "%-48s %8.1f ps %6d ends  %s" [lindex $item 0] $slack $count $pin]
}
close $by_unit

# The worst path of each of the eight worst units, in full
set worst_file $out_dir/unit_paths.txt
file delete $worst_file
foreach item [lrange $ranked 0 7] {
  set pin [lindex [dict get $units [lindex $item 0]] 2]
  report_checks -path_delay max -to [get_pins $pin] -fields {fanout cap slew} >> $worst_file
}
