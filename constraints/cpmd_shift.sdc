# ====================================================================
# cpmd_shift.sdc  Scan shift mode constraints of cpmd
# ====================================================================

set mode        shift
set core_period 10000
set test_level  1

source [file join [file dirname [info script]] cpmd_common.sdc]
