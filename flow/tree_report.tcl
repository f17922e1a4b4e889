# ====================================================================
# tree_report.tcl  Clock arrival, port registers and gates, one corner
# ====================================================================

# One corner a session, as sign-off times it. A section that finds
# nothing to measure stops the run with an error.
set platform $::env(FLOW_HOME)/platforms/asap7
set corner   $::env(TREE_CORNER)
set out_file $::env(TREE_OUT)
file mkdir [file dirname $out_file]

source $platform/liberty_suppressions.tcl
foreach lib $::env(TREE_LIBS) {
  read_liberty $lib
}
read_db $::env(TREE_DB)

set ::clock_tree_built 1
read_sdc $::env(TREE_SDC)
source $platform/setRC.tcl
if {[info exists ::env(TREE_SPEF)] && $::env(TREE_SPEF) ne ""} {
  read_spef $::env(TREE_SPEF)
} else {
  # Clock wires priced on M5, as in the tree stage
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set lines {}

proc line {text} {
  lappend ::lines $text
}

proc fail {section text} {
  utl::error FLW 971 "tree_report: $section: $text"
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]
}

proc is_gate {inst} {
  return [regexp {^ICG} [[$inst getMaster] getName]]
}

proc is_flop {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

proc pin_of {inst name} {
  return [get_pins "[$inst getName]/$name"]
}

line [format "%-28s %s" design [$block getName]]
line [format "%-28s %s" corner $corner]
line [format "%-28s %s" database $::env(TREE_DB)]
line [format "%-28s %s" parasitics \
  [expr {[info exists ::env(TREE_SPEF)] && $::env(TREE_SPEF) ne "" ? $::env(TREE_SPEF) : "placement estimate"}]]

# --------------------------------------------------------------------
# Mean clock arrival
# --------------------------------------------------------------------

# The figure that the port budgets count from, by the sign-off's own
# procedure, which the constraints have already sourced.
foreach clock {core_clk pclk} {
  set mean [mean_clock_arrival $clock]
  if {![string is double -strict $mean] || $mean <= 0.0} {
    fail "mean arrival" "$clock has no propagated register arrival ($mean)"
  }
  line [format "%-28s %10.1f ps" "mean arrival $clock" $mean]
}

# --------------------------------------------------------------------
# Decoder-link port registers
# --------------------------------------------------------------------

# The registers that port_flops.tcl places at the dec_* pins, found
# the same way but through any run of repeaters, because the ECO adds
# hold buffers on the input nets.
proc port_registers {net depth} {
  set found {}
  if {$net eq "NULL" || $depth > 8} {
    return $found
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set mterm [[$iterm getMTerm] getName]
    if {[is_flop $inst]} {
      if {$mterm in {D QN Q}} {
        lappend found $inst
      }
    } elseif {[is_repeater $inst]} {
      foreach other [$inst getITerms] {
        if {[$other getNet] eq $net || [[$other getMTerm] getSigType] ne "SIGNAL"} continue
        set found [concat $found [port_registers [$other getNet] [expr {$depth + 1}]]]
      }
    }
  }
  return $found
}

# Clock path of a register back to its port, through repeaters alone
proc clock_path_gated {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set step 0} {$step < 64} {incr step} {
    if {$net eq "NULL"} {
      return "open"
    }
    if {[llength [$net getBTerms]]} {
      return "free"
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return "open"
    }
    if {[is_gate $driver]} {
      return "gated"
    }
    if {![is_repeater $driver]} {
      return "logic"
    }
    set net [[$driver findITerm A] getNet]
  }
  return "open"
}

set registers {}
foreach bterm [$block getBTerms] {
  if {![string match dec_* [$bterm getName]]} continue
  foreach inst [port_registers [$bterm getNet] 0] {
    dict set registers [$inst getName] $inst
  }
}
if {![dict size $registers]} {
  fail "port registers" "no register found on a dec_* port net"
}

set early 1e9
set late -1e9
set ungated 0
set register_lines {}
dict for {name inst} $registers {
  set pin [pin_of $inst CLK]
  set low  [get_property $pin arrival_min_rise]
  set high [get_property $pin arrival_max_rise]
  if {![string is double -strict $low] || ![string is double -strict $high] || $high <= 0.0} {
    fail "port registers" "$name has no clock arrival"
  }
  set at [expr {($low + $high) / 2.0}]
  set branch [clock_path_gated $inst]
  if {$branch eq "free"} {
    incr ungated
  }
  set early [expr {min($early, $at)}]
  set late  [expr {max($late, $at)}]
  lappend register_lines [format "  %8.1f  %-6s %s" $at $branch $name]
}
set spread [expr {$late - $early}]
line [format "%-28s %10d" "dec port registers" [dict size $registers]]
line [format "%-28s %10d" "  on free-running branches" $ungated]
line [format "%-28s %10.1f ps  (%.1f to %.1f, limit 7.5: %s)" "  arrival spread" $spread $early $late \
  [expr {$spread <= 7.5 && $ungated == [dict size $registers] ? "met" : "missed"}]]

# --------------------------------------------------------------------
# Clock gates
# --------------------------------------------------------------------

# Registers and macros behind a gate, through the buffers of its
# branch
proc branch_sinks {net} {
  set count 0
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        set out [$inst findITerm Y]
        if {$out ne "NULL" && [$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
        }
      } else {
        incr count
      }
    }
  }
  return $count
}

set gates {}
foreach inst [$block getInsts] {
  if {[is_gate $inst]} {
    lappend gates $inst
  }
}
if {![llength $gates]} {
  fail "clock gates" "no integrated clock gate in the design"
}

set gate_lines {}
set fanouts {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates] {
  set out [[$inst findITerm GCLK] getNet]
  if {$out eq "NULL"} {
    fail "clock gates" "[$inst getName] drives nothing"
  }
  set loads [expr {[llength [$out getITerms]] - 1}]
  set sinks [branch_sinks $out]
  lappend fanouts $sinks
  lappend gate_lines [format "  %6d %6d  %s" $loads $sinks [$inst getName]]
}
set fanouts [lsort -integer $fanouts]
line [format "%-28s %10d" "clock gates" [llength $gates]]
line [format "%-28s %10s" "  sinks behind a gate" \
  "[lindex $fanouts 0] min, [lindex $fanouts end] max, [tcl::mathop::+ {*}$fanouts] total"]

# --------------------------------------------------------------------
# Clock gating check
# --------------------------------------------------------------------

# The enable is checked against the gate's own clock pin
set enables {}
foreach inst $gates {
  lappend enables [pin_of $inst ENA]
}
foreach {side label} {max setup min hold} {
  set paths [find_timing_paths -to $enables -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    fail "gating check" "no $label path to a clock gate enable"
  }
  set path [lindex $paths 0]
  line [format "%-28s %10.1f ps  at %s" "gating $label slack" [get_property $path slack] \
    [get_full_name [get_property $path endpoint]]]
}

# --------------------------------------------------------------------
# Budget of dec_tx_credit
# --------------------------------------------------------------------

# The input with the least setup slack of release 1.0. Its setup and
# hold paths go in full, with the clock paths, into a file of their
# own, so that the budget in the documents can be read off each layout.
set budget_port [get_ports -quiet dec_tx_credit]
if {![llength $budget_port]} {
  fail "dec_tx_credit" "no such port"
}
set budget_file [file rootname $out_file]_credit.txt
file delete $budget_file
foreach {side label} {max setup min hold} {
  set paths [find_timing_paths -from $budget_port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    fail "dec_tx_credit" "no $label path from the port"
  }
  line [format "%-28s %10.1f ps  at %s" "dec_tx_credit $label slack" [get_property [lindex $paths 0] slack] \
    [get_full_name [get_property [lindex $paths 0] endpoint]]]
  report_checks -from $budget_port -path_delay $side -format full_clock_expanded -fields {slew cap} \
    -digits 1 >> $budget_file
}

# Worst hold path from any decoder input, in full, for its budget
set decoder_inputs [get_ports -quiet {dec_peer_up dec_tx_credit dec_rx_valid dec_rx_data[*] dec_rx_slot
                                      dec_stop_valid dec_stop_slot}]
set paths [find_timing_paths -from $decoder_inputs -path_delay min -group_path_count 1 -endpoint_path_count 1]
if {![llength $paths]} {
  fail "dec_* hold" "no hold path from the decoder inputs"
}
set path [lindex $paths 0]
set start [get_full_name [get_property $path startpoint]]
line [format "%-28s %10.1f ps  from %s at %s" "dec_* worst hold slack" [get_property $path slack] \
  $start [get_full_name [get_property $path endpoint]]]
report_checks -from [get_ports $start] -path_delay min -format full_clock_expanded -fields {slew cap} \
  -digits 1 > [file rootname $out_file]_hold.txt

# --------------------------------------------------------------------
# Output
# --------------------------------------------------------------------

set file [open $out_file w]
puts $file [join $lines \n]
close $file

set file [open [file rootname $out_file]_detail.txt w]
puts $file "dec port registers: arrival (ps), branch, register"
puts $file [join $register_lines \n]
puts $file ""
puts $file "clock gates: loads, sinks, gate"
puts $file [join $gate_lines \n]
close $file
