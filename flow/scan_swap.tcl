# ====================================================================
# scan_swap.tcl  Swap flops for SDFH and SDFL scan flops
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
