# ====================================================================
# global_place_post.tcl  Screens off, then scan stitching
# ====================================================================

# The density screens shape global placement only. Taps stand under
# them, which the legalizer's checks would count as blocked.
set screens 0
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
    incr screens
  }
}
utl::info FLW 916 "global_place_post: $screens density screens removed"

source [file join [file dirname [info script]] scan_stitch.tcl]
