# ==============================================================================
# top_release.tcl : placement regions released before legalization
# ==============================================================================

# The regions steer global placement only. The legalizer treats a region as
# a fence and would push every other cell out of it, so the regions are
# removed before it runs.
foreach region [[ord::get_db_block] getRegions] {
  odb::dbRegion_destroy $region
}
