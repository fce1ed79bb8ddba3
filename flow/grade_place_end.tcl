# The strips below the queue banks guide global placement only, since the fixed taps in them fail the check of
# detailed placement.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] == 50} {
    odb::dbBlockage_destroy $blockage
  }
}
