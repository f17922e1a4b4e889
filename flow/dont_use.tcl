# ====================================================================
# dont_use.tcl  Cell bars for steps that do not set them
# ====================================================================

# The floorplan's early repair and the repair after placement swap Vt
# and sizes, and the stock steps set no bars there, so without this
# they would take SLVT flops and the kit's barred small cells.
set_dont_use $::env(DONT_USE_CELLS)
