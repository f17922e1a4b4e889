# ====================================================================
# scan_swap.tcl  Scan flops, and clock gates on scan_en
# ====================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

set exclude $::env(SCAN_EXCLUDE)
set enable_net [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]

proc excluded {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# --------------------------------------------------------------------
# Swap
# --------------------------------------------------------------------

# A scan flop has two inputs more than its twin, so each flop is made
# anew under its own name, on the same nets, with SE on the enable and
# SI open until the chains are stitched.
set swapped 0
set kept    {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> edge size vt]} {
    continue
  }
  set name  [$inst getName]
  set plain [string map {\\ {}} $name]
  if {[excluded $plain $exclude]} {
    lappend kept $plain
    continue
  }
  # Flops stay LVT or RVT, whatever Vt an early repair gave them.
  if {$vt eq "SL"} {
    set vt L
  }
  set twin [$db findMaster SDF${edge}x${size}_ASAP7_75t_${vt}]
  if {$twin eq "NULL"} {
    utl::error FLW 921 "scan_swap: $master_name has no scan twin"
  }

  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  foreach pin {CLK D QN} {
    set net [dict get $nets $pin]
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $enable_net
  incr swapped
}

utl::info FLW 922 "scan_swap: $swapped flops swapped, [llength $kept] kept out: [lsort $kept]"

# --------------------------------------------------------------------
# Clock gate test enables
# --------------------------------------------------------------------

# Gates made by synthesis come with SE tied low. Each is moved onto the
# enable, and a tie cell left with no load goes with its net. An SE on
# any other driver is a fault of the netlist and stops the flow.
proc tie_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      if {[string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
        return [$iterm getInst]
      }
      return ""
    }
  }
  return ""
}

# The gates are listed first, since tie cells go inside the loop.
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

set hooked 0
foreach inst $gates {
  set se [$inst findITerm SE]
  if {$se eq "NULL"} {
    utl::error FLW 923 "scan_swap: clock gate [$inst getName] has no SE pin"
  }
  set net [$se getNet]
  if {$net eq $enable_net} {
    continue
  }
  set tie ""
  if {$net ne "NULL"} {
    set tie [tie_driver $net]
    if {$tie eq ""} {
      utl::error FLW 924 "scan_swap: SE of clock gate [$inst getName] is on [$net getName], not on a tie cell"
    }
  }
  $se disconnect
  $se connect $enable_net
  if {$tie ne "" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
  incr hooked
}

foreach inst $gates {
  set se [$inst findITerm SE]
  if {$se eq "NULL" || [$se getNet] ne $enable_net} {
    utl::error FLW 925 "scan_swap: SE of clock gate [$inst getName] is not on $::env(SCAN_ENABLE_PORT)"
  }
}

utl::info FLW 926 "scan_swap: [llength $gates] clock gates with SE on $::env(SCAN_ENABLE_PORT), $hooked of them moved from a tie cell"
