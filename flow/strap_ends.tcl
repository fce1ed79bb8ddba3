# The M7 straps stop at the core's rows. They are carried on to the north and south die edges, where the chip grid
# joins them by abutment on M7, the only place it can reach them. pdngen's -extend_to_boundary did the same, but its
# shapes in the margins moved the whole placement, so the pieces are added to the routed database instead, and the
# signal wires that they meet in the margins are routed again.
set block [ord::get_db_block]
set die [$block getDieArea]
set m7 [[ord::get_db_tech] findLayer M7]

foreach name {VDD VSS} {
  set pieces 0
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m7 || [$box getDY] < [$box getDX]} continue
      foreach {low high} [list [$die yMin] [$box yMin] [$box yMax] [$die yMax]] {
        if {$high > $low} {
          odb::dbSBox_create $swire $m7 [$box xMin] $low [$box xMax] $high STRIPE
          incr pieces
        }
      }
    }
  }

  # The pins shrink to a square of strap width at each end, so that the abstract, the DEF and the IR analysis
  # agree that the supply enters there and nowhere else over the outline.
  set bterm [$block findBTerm $name]
  set straps {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $m7} { lappend straps [list [$box xMin] [$box xMax]] }
    }
    odb::dbBPin_destroy $bpin
  }
  foreach strap [lsort -unique $straps] {
    lassign $strap left right
    set width [expr {$right - $left}]
    foreach {low high} [list [$die yMin] [expr {[$die yMin] + $width}] [expr {[$die yMax] - $width}] [$die yMax]] {
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $m7 $left $low $right $high
      $bpin setPlacementStatus FIRM
    }
  }
  puts "strap ends: $pieces M7 pieces added to $name, [expr {2 * [llength [lsort -unique $straps]]}] pins at the die edges"
}
