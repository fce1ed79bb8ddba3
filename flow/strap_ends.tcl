# The M7 straps, which are the supply pins, stop at the core's rows. They are carried on to the north and south
# die edges, so that the chip grid joins them by abutment on M7. pdngen's -extend_to_boundary did the same, but
# its shapes in the margins moved the whole placement, so the pieces are added to the routed database instead, and the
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
  set bterm [$block findBTerm $name]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] ne $m7} continue
      odb::dbBox_create $bpin $m7 [$box xMin] [$die yMin] [$box xMax] [$die yMax]
    }
  }
  puts "strap ends: $pieces M7 pieces added to $name"
}
