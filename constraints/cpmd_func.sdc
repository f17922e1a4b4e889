# ====================================================================
# cpmd_func.sdc  Functional mode constraints of cpmd
# ====================================================================

set mode        func
set core_period 741
set test_level  0

source [file join [file dirname [info script]] cpmd_common.sdc]
