# ====================================================================
# sdc.tcl  Flow constraints, func mode with test pins free
# ====================================================================

# The project Makefile sets cpmd_root ahead of this file. Scan enable
# and test mode stay free so that shift paths get hold repair.
set test_free 1
source [file join $cpmd_root constraints cpmd_func.sdc]

# Sign-off holds both test pins by case analysis in every mode, so
# their own paths are never timed there. Timed here, scan_en would
# draw hold buffers onto all 27,000 scan enable pins.
set_false_path -from [get_ports {scan_en test_mode}]
