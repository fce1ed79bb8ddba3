# Wires that pass under a pair of queue banks, between the slices on either side, crowd the first rows below the
# banks, where the grade's global route still overflowed by one track on a few edges. Cells there are held to half
# density, over the banks' width and 12 um beyond their pin edges.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  set box [$inst getBBox]
  set left [expr {max($core_left, [ord::dbu_to_microns [$box xMin]] - 12)}]
  set right [expr {min($core_right, [ord::dbu_to_microns [$box xMax]] + 12)}]
  set bottom [ord::dbu_to_microns [$box yMin]]
  create_blockage -region [list $left [expr {$bottom - 5}] $right $bottom] -max_density 50
}
