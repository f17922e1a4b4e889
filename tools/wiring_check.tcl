# ====================================================================
# wiring_check.tcl  Opens, dead ends and rings of the loaded wiring
# ====================================================================

set wiring_faults [check_wiring -verbose]
if {$wiring_faults} {
  utl::error FLW 987 "wiring check: $wiring_faults faults"
}
utl::info FLW 988 "wiring check: no fault"
