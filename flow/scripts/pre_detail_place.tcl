set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# The arbiter's partial blockage only steers global placement. The legalizer treats
# it as a hard blockage and would empty the region, so it goes before legalization.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

global_connect
