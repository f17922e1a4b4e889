# ====================================================================
# ci_gate.tcl  Pass or fail of a routed cpmd layout
# ====================================================================

# Without GATE_SESSION the script checks the layout and starts one
# timing session a mode and corner, each a new process of the same
# tool running this script with GATE_SESSION set. A session reads one
# corner's libraries alone, because with both loaded the fast corner
# takes slow delays.

set script  [file normalize [info script]]
set started [clock seconds]
source [file join [file dirname $script] .. tools gate_messages.tcl]

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set out_dir  [file normalize [setting GATE_DIR build/cpmd/gate]]
set platform [setting GATE_PLATFORM $::env(FLOW_HOME)/platforms/asap7]
set modes    {func shift}
set corners  {slow fast}
file mkdir $out_dir

proc read_lines {path} {
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  return $lines
}

# Output of one command, read back from a log of its own
proc logged {name command} {
  set path [file join $::out_dir $name.log]
  log_begin $path
  set failed [catch {uplevel 1 $command} result]
  log_end
  return [list $failed $result [read_lines $path]]
}

# ====================================================================
# Timing session, one mode at one corner
# ====================================================================

if {[setting GATE_SESSION] ne ""} {
  set session [setting GATE_SESSION]
  lassign [split $session _] mode corner
  set results [dict create]

  source $platform/liberty_suppressions.tcl
  foreach lib [setting GATE_[string toupper $corner]_LIBS] {
    read_liberty $lib
  }
  read_db [setting GATE_DB]

  # ------------------------------------------------------------------
  # Constraints
  # ------------------------------------------------------------------

  set ::clock_tree_built 1
  set sdc_file [setting GATE_[string toupper $mode]_SDC]
  lassign [logged ${session}_sdc [list read_sdc $sdc_file]] failed result lines

  set empty {}
  set other {}
  foreach line $lines {
    if {![regexp $::gate_message(sdc_line) $line]} continue
    if {[regexp $::gate_message(sdc_empty) $line]} {
      lappend empty $line
    } else {
      lappend other $line
    }
  }
  if {$failed} {
    lappend empty "read_sdc stopped: $result"
  }
  set file [open [file join $out_dir ${session}_sdc.txt] w]
  puts $file [join [concat $empty $other] \n]
  close $file
  dict set results sdc_empty [llength $empty]
  dict set results sdc_other [llength $other]

  # ------------------------------------------------------------------
  # Parasitics
  # ------------------------------------------------------------------

  source $platform/setRC.tcl
  if {[setting GATE_SPEF] ne ""} {
    read_spef [setting GATE_SPEF]
  } else {
    estimate_parasitics -placement
  }

  # ------------------------------------------------------------------
  # Unconstrained endpoints
  # ------------------------------------------------------------------

  # An input port that drives nothing is listed as an endpoint, but no
  # path ends there. A pin whose only check is a set_max_delay given
  # -from, as at the reset synchronizers, is listed too, although its
  # paths are timed. Both are counted apart.
  set command {check_setup -verbose -unconstrained_endpoints}
  lassign [logged ${session}_unconstrained $command] failed result lines
  set stated 0
  set listed {}
  set unread {}
  foreach line $lines {
    if {[regexp $::gate_message(unconstrained_count) $line -> stated]} continue
    if {[regexp $::gate_message(unconstrained_name) $line -> name]} {
      lappend listed $name
    } elseif {$line ne "" && ![regexp $::gate_message(banner) $line]} {
      lappend unread $line
    }
  }
  if {$failed || [llength $unread] || $stated != [llength $listed]} {
    error "check_setup listed [llength $listed] of $stated endpoints, not read: [lrange $unread 0 2] $result"
  }

  set block [ord::get_db_block]
  set counted {}
  set unloaded {}
  set bounded {}
  foreach name $listed {
    set bterm [$block findBTerm $name]
    set object [concat [get_pins -quiet $name] [get_ports -quiet $name]]
    if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT" &&
        ([$bterm getNet] eq "NULL" || ![llength [[$bterm getNet] getITerms]])} {
      lappend unloaded $name
    } elseif {[llength $object] == 1 &&
              [llength [find_timing_paths -to $object -path_delay min_max -group_path_count 1]]} {
      lappend bounded $name
    } else {
      lappend counted $name
    }
  }
  set file [open [file join $out_dir ${session}_unconstrained.txt] w]
  foreach name $counted {
    puts $file "endpoint        $name"
  }
  foreach name $bounded {
    puts $file "timed by bound  $name"
  }
  foreach name $unloaded {
    puts $file "unloaded input  $name"
  }
  close $file
  dict set results unconstrained   [llength $counted]
  dict set results bounded_only    [llength $bounded]
  dict set results unloaded_inputs [llength $unloaded]

  # ------------------------------------------------------------------
  # Slack
  # ------------------------------------------------------------------

  dict set results setup_wns [worst_slack -max]
  dict set results hold_wns  [worst_slack -min]
  dict set results setup_tns [total_negative_slack -max]
  dict set results hold_tns  [total_negative_slack -min]
  report_checks -path_delay max -group_path_count 5 -digits 1 > [file join $out_dir ${session}_setup.txt]
  report_checks -path_delay min -group_path_count 5 -digits 1 > [file join $out_dir ${session}_hold.txt]

  dict set results seconds [expr {[clock seconds] - $started}]
  set file [open [file join $out_dir $session.txt] w]
  dict for {key value} $results {
    puts $file [format "%-16s %s" $key $value]
  }
  close $file
  exit 0
}

# ====================================================================
# Inputs
# ====================================================================

set results_dir [setting GATE_RESULTS build/cpmd/orfs/results/asap7/cpmd/base]
set reports_dir [setting GATE_REPORTS build/cpmd/orfs/reports/asap7/cpmd/base]
set db_file     [setting GATE_DB]
set spef_file   [setting GATE_SPEF]
set drc_file    [setting GATE_DRC $reports_dir/5_route_drc.rpt]
set pending     [setting GATE_PENDING signoff/pending]
set jobs        [setting GATE_JOBS 4]
set timeout_s   [setting GATE_TIMEOUT 3600]

# The final database goes with its extraction, unless the routed one
# is newer.
if {$db_file eq ""} {
  set routed $results_dir/5_route.odb
  set final  $results_dir/6_final.odb
  if {[file exists $final] && (![file exists $routed] || [file mtime $final] >= [file mtime $routed])} {
    set db_file $final
    if {$spef_file eq "" && [file exists $results_dir/6_final.spef] &&
        [file mtime $results_dir/6_final.spef] >= [file mtime $final]} {
      set spef_file $results_dir/6_final.spef
    }
  } else {
    set db_file $routed
  }
}

set checks {}
set wired  0
proc verdict {name ok figure} {
  lappend ::checks [list $name [expr {$ok ? "PASS" : "FAIL"}] $figure]
}

# A check that stops with an error fails, and the others go on.
proc guarded {name body} {
  if {[catch {uplevel #0 $body} message]} {
    verdict $name 0 "stopped: [lindex [split $message \n] 0]"
  }
}

proc finish {} {
  set lines {}
  set failed 0
  foreach check $::checks {
    lassign $check name status figure
    lappend lines [format "%-4s  %-16s %s" $status $name $figure]
    if {$status ne "PASS"} {
      incr failed
    }
  }
  set seconds [expr {[clock seconds] - $::started}]
  set total [format "%-4s  %-16s %d of %d checks failed, %d s" \
    [expr {$failed ? "FAIL" : "PASS"}] gate $failed [llength $::checks] $seconds]
  set file [open [file join $::out_dir summary.txt] w]
  puts $file "database  $::db_file"
  puts $file "spef      [expr {$::spef_file eq "" ? "none" : $::spef_file}]"
  foreach line [concat $lines [list $total]] {
    puts "ci_gate: $line"
    puts $file $line
  }
  close $file
  exit [expr {$failed ? 1 : 0}]
}

proc group {value} {
  regsub -all {\d(?=(\d{3})+$)} $value {&,}
}

# Database
puts "ci_gate: database $db_file"
set block ""
if {[file exists $db_file]} {
  read_db $db_file
  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]
} else {
  set missing $db_file
  set db_file ""
}

proc need_database {} {
  if {$::block eq ""} {
    error "no database $::missing"
  }
}

# ====================================================================
# Layout
# ====================================================================

# --------------------------------------------------------------------
# Memories
# --------------------------------------------------------------------

# Legal means fixed, inside the core, clear of the others, with its
# corner on the site and row grid and its pins on M4 tracks, and in an
# orientation of its band: R0 or MY in the north, MX or R180 in the
# south.
guarded macros {
  need_database
  set core  [$block getCoreArea]
  set site  [[lindex [$block getRows] 0] getSite]
  set mid_y [expr {([$core yMin] + [$core yMax]) / 2}]
  lassign [[$block findTrackGrid [$tech findLayer M4]] getGridPatternY 0] track_origin - track_pitch

  set memories {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend memories $inst
    }
  }

  set faults {}
  foreach inst $memories {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {![$inst isPlaced] || ![$inst isFixed]} {
      lappend faults "$name [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name leaves the core"
    }
    if {([$box xMin] - [$core xMin]) % [$site getWidth] || ([$box yMin] - [$core yMin]) % [$site getHeight]} {
      lappend faults "$name corner off the site and row grid"
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
      set pin [$iterm getBBox]
      if {(([$pin yMin] + [$pin yMax]) / 2 - $track_origin) % $track_pitch} {
        lappend faults "$name pin [[$iterm getMTerm] getName] off the M4 tracks"
        break
      }
    }
    set north [expr {([$box yMin] + [$box yMax]) / 2 > $mid_y}]
    if {[$inst getOrient] ni [expr {$north ? {R0 MY} : {MX R180}}]} {
      lappend faults "$name [$inst getOrient] in the [expr {$north ? "north" : "south"}] band"
    }
    foreach other $memories {
      if {$other eq $inst} break
      set peer [$other getBBox]
      if {min([$box xMax], [$peer xMax]) > max([$box xMin], [$peer xMin]) &&
          min([$box yMax], [$peer yMax]) > max([$box yMin], [$peer yMin])} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
  }

  set memory_count 16
  if {[llength $memories] != $memory_count} {
    lappend faults "[llength $memories] memories, the floorplan has $memory_count"
  }
  set file [open [file join $out_dir macros.txt] w]
  puts $file [join $faults \n]
  close $file
  verdict macros [expr {![llength $faults]}] \
    "[llength $memories] memories, [llength $faults] faults [lrange $faults 0 1]"
}

# --------------------------------------------------------------------
# Supply pins
# --------------------------------------------------------------------

guarded supply {
  need_database
  set pins 0
  set loose {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      incr pins
      set net [$iterm getNet]
      set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $want || [$net getSigType] ne $type} {
        lappend loose "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName]\
          on [expr {$net eq "NULL" ? "nothing" : [$net getName]}]"
      }
    }
  }
  set file [open [file join $out_dir supply.txt] w]
  puts $file [join $loose \n]
  close $file
  verdict supply [expr {$pins > 0 && ![llength $loose]}] \
    "[group $pins] supply pins, [group [llength $loose]] off VDD and VSS [lrange $loose 0 0]"
}

# --------------------------------------------------------------------
# Signal wires
# --------------------------------------------------------------------

guarded unrouted {
  need_database
  set nets 0
  set bare {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    incr nets
    if {[$net getWire] eq "NULL"} {
      lappend bare [$net getName]
    } else {
      incr wired
    }
  }

  # The layout tool names each wired net whose wire misses a pin. Any
  # other message from that check is not understood, so it fails.
  lassign [logged wiring {design_is_routed -verbose}] failed routed lines
  set open [dict create]
  set capped ""
  set unread {}
  foreach line $lines {
    if {[regexp $::gate_message(not_routed) $line]} continue
    if {[regexp $::gate_message(not_routed_limit) $line]} continue
    if {[regexp $::gate_message(open) $line -> name]} {
      dict set open $name 1
    } elseif {[regexp $::gate_message(open_limit) $line]} {
      set capped "at least "
    } elseif {[regexp $::gate_message(any) $line]} {
      lappend unread $line
    }
  }
  if {$failed || [llength $unread] || (!$routed && ![llength $bare] && ![dict size $open])} {
    lappend unread "design_is_routed $routed $failed"
  }

  set file [open [file join $out_dir unrouted.txt] w]
  foreach name $bare {
    puts $file "no wire  $name"
  }
  foreach name [dict keys $open] {
    puts $file "open     $name"
  }
  foreach line $unread {
    puts $file "unread   $line"
  }
  close $file
  set figure "[group $nets] signal nets of two pins or more, [group [llength $bare]] without a wire,\
    $capped[group [dict size $open]] open"
  if {[llength $unread]} {
    append figure ", [llength $unread] messages not understood (unrouted.txt)"
  }
  verdict unrouted [expr {$nets > 0 && ![llength $bare] && ![dict size $open] && ![llength $unread]}] $figure
}

# ====================================================================
# Router report and open items
# ====================================================================

# Each violation of the router's report is three lines: its type, its
# sources and its box.
guarded drc {
  if {![file exists $drc_file]} {
    error "no report $drc_file"
  }
  set known {^\s*$|^\s+srcs:|^\s+bbox = \(.*\) - \(.*\) on Layer \S+$|^\s+congestion information:}
  set violations 0
  set unread {}
  foreach line [read_lines $drc_file] {
    if {[regexp {^violation type: \S} $line]} {
      incr violations
    } elseif {![regexp $known $line]} {
      lappend unread $line
    }
  }
  set figure "$violations violations in [file tail $drc_file]"
  if {[llength $unread]} {
    append figure ", [llength $unread] lines not understood: [lindex $unread 0]"
  }
  verdict drc [expr {!$violations && ![llength $unread]}] $figure
}

# Rows are a key and a reason: NAME:CHECK or NAME:CHECK:ITEM for the
# sign-off's checks, a plain word for the project's own. Only a row of
# the whole slack check excuses negative slack.
set slack_pending 0
guarded pending {
  if {![file exists $pending]} {
    error "no list $pending"
  }
  set rows 0
  set unread {}
  foreach line [read_lines $pending] {
    if {[regexp {^\s*(#|$)} $line]} continue
    if {![regexp {^([A-Za-z0-9_*-]+(?::[A-Za-z0-9_.*-]+){0,2})\s+\S} $line -> key]} {
      lappend unread $line
      continue
    }
    incr rows
    lassign [split $key :] name check item
    if {[string match $name cpmd] && $check eq "slack" && $item eq ""} {
      set slack_pending 1
    }
  }
  set figure "$rows rows, slack [expr {$slack_pending ? "listed" : "not listed"}]"
  if {[llength $unread]} {
    append figure ", [llength $unread] lines not understood: [lindex $unread 0]"
  }
  verdict pending [expr {![llength $unread]}] $figure
}

# ====================================================================
# Timing sessions
# ====================================================================

# A routed database without an extraction is extracted here once, by
# the platform's rules as in the flow's final report, for all four
# sessions. The extraction refuses a layout with opens. The sessions
# then still read the constraints, but their slack is not taken.
set extraction_fault ""
if {$db_file ne "" && $spef_file eq "" && $wired > 0} {
  define_process_corner -ext_model_index 0 X
  if {[catch {extract_parasitics -ext_model_file $platform/rcx_patterns.rules} message]} {
    set extraction_fault "extraction stopped: [lindex [split $message \n] 0]"
  } else {
    set spef_file [file join $out_dir cpmd.spef]
    write_spef $spef_file
  }
}
if {$extraction_fault ne ""} {
  puts "ci_gate: parasitics estimated from placement, $extraction_fault"
} elseif {$db_file ne ""} {
  puts "ci_gate: parasitics [expr {$spef_file eq "" ? "estimated from placement" : $spef_file}]"
}

set sessions {}
foreach mode $modes {
  foreach corner $corners {
    lappend sessions ${mode}_$corner
  }
}

proc start_session {session} {
  set ::env(GATE_SESSION) $session
  set ::env(GATE_DB)      $::db_file
  set ::env(GATE_SPEF)    $::spef_file
  set ::env(GATE_DIR)     $::out_dir
  file delete [file join $::out_dir $session.txt]
  set log [file join $::out_dir $session.log]
  set command [list timeout $::timeout_s [info nameofexecutable] -exit -no_init -threads 1 $::script]
  puts "ci_gate: session $session started"
  return [open "|$command >& $log" w]
}

# Closing a session's pipe waits for its process and raises an error
# on a non-zero exit, which is 124 after a time-out.
proc wait_session {item} {
  lassign $item name channel
  if {![catch {close $channel} message options]} {
    dict set ::exits $name ok
  } elseif {[lindex [dict get $options -errorcode] 0] eq "CHILDSTATUS"} {
    set code [lindex [dict get $options -errorcode] 2]
    dict set ::exits $name [expr {$code == 124 ? "timed out after $::timeout_s s" : "exited with $code"}]
  } else {
    dict set ::exits $name [lindex [split $message \n] 0]
  }
}

set exits [dict create]
if {$db_file ne ""} {
  set running {}
  foreach session $sessions {
    if {[llength $running] >= $jobs} {
      set running [lassign $running first]
      wait_session $first
    }
    lappend running [list $session [start_session $session]]
  }
  foreach item $running {
    wait_session $item
  }
}

# Results of a session, empty when it failed or wrote a line that is
# not a number
proc session_results {session} {
  set path [file join $::out_dir $session.txt]
  if {![dict exists $::exits $session] || [dict get $::exits $session] ne "ok" || ![file exists $path]} {
    return {}
  }
  set results [dict create]
  foreach line [read_lines $path] {
    if {$line eq ""} continue
    if {![regexp {^(\w+)\s+(\S+)$} $line -> key value] || ![string is double -strict $value]} {
      return {}
    }
    dict set results $key $value
  }
  foreach key {sdc_empty sdc_other unconstrained bounded_only unloaded_inputs
               setup_wns hold_wns setup_tns hold_tns seconds} {
    if {![dict exists $results $key]} {
      return {}
    }
  }
  return $results
}

proc session_failure {session} {
  if {![dict exists $::exits $session]} {
    return "$session not run"
  }
  set exit [dict get $::exits $session]
  if {$exit eq "ok"} {
    return "$session wrote no readable results"
  }
  return "$session $exit, see $session.log"
}

# --------------------------------------------------------------------
# Constraints by mode
# --------------------------------------------------------------------

foreach check {sdc unconstrained} {
  set ok 1
  set parts {}
  foreach mode $modes {
    set worst 0
    set apart 0
    set bounded 0
    foreach corner $corners {
      set results [session_results ${mode}_$corner]
      if {![dict size $results]} {
        set ok 0
        lappend parts [session_failure ${mode}_$corner]
        set worst ""
        break
      }
      if {$check eq "sdc"} {
        set worst [expr {max($worst, [dict get $results sdc_empty])}]
        set apart [expr {max($apart, [dict get $results sdc_other])}]
      } else {
        set worst   [expr {max($worst, [dict get $results unconstrained])}]
        set apart   [expr {max($apart, [dict get $results unloaded_inputs])}]
        set bounded [expr {max($bounded, [dict get $results bounded_only])}]
      }
    }
    if {$worst eq ""} continue
    if {$worst > 0} {
      set ok 0
    }
    if {$check eq "sdc"} {
      lappend parts "$mode $worst empty or failed, $apart other warnings"
    } else {
      lappend parts "$mode $worst, apart $bounded timed by a bound alone and $apart unloaded inputs"
    }
  }
  verdict $check $ok [join $parts {; }]
}

# --------------------------------------------------------------------
# Slack by mode and corner
# --------------------------------------------------------------------

# A worst slack of 1e30 or more means that nothing was timed.
foreach session $sessions {
  set results [session_results $session]
  if {![dict size $results]} {
    verdict slack_$session 0 [session_failure $session]
    continue
  }
  set setup [dict get $results setup_wns]
  set hold  [dict get $results hold_wns]
  if {$extraction_fault ne ""} {
    verdict slack_$session 0 $extraction_fault
    continue
  }
  if {abs($setup) >= 1e29 || abs($hold) >= 1e29} {
    verdict slack_$session 0 "no path timed, setup $setup, hold $hold"
    continue
  }
  set figure [format "setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f), %d s" \
    $setup [dict get $results setup_tns] $hold [dict get $results hold_tns] [dict get $results seconds]]
  set negative [expr {$setup < 0 || $hold < 0}]
  if {$spef_file eq ""} {
    append figure ", placement estimate"
  }
  if {$negative && $slack_pending} {
    append figure ", negative and listed in the open items"
  } elseif {$slack_pending} {
    append figure ", met but listed in the open items"
  }
  verdict slack_$session [expr {!$negative || $slack_pending}] $figure
}

finish
