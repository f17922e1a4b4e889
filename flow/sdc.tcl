# ====================================================================
# sdc.tcl  Flow constraints, func mode with test pins free
# ====================================================================

# The project Makefile sets cpmd_root ahead of this file. Scan enable
# and test mode stay free so that shift paths get hold repair.
set test_free 1
source [file join $cpmd_root constraints cpmd_func.sdc]
