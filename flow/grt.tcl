# Lower layers keep room for pin access and the rails. The long horizontal wires need M4 and M6, whose straps
# the router already counts as blockages and whose straight runs detailed routing fills well, so those layers
# keep the smallest reserve. M6 keeps none, since it is the only horizontal layer over the macros and the wires
# that cross the residue macros overflowed it by one track at a 10% reserve.
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.0
set_global_routing_layer_adjustment M7 0.15
set_routing_layers -signal M2-M7 -clock M4-M7

# The register files' M4 power rails end 24 nm from their signal pins, so a via onto a pin from M3 or M5 broke the
# corner and end-of-line spacing to the rail (1,615 router violations at four queue banks and one residue macro).
# M3 and M5 are closed over each macro's pin column, and its pins are entered along M4.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
foreach inst [$block getInsts] {
  if {![string match fakeregfile* [[$inst getMaster] getName]]} {
    continue
  }
  set edges {}
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getSigType] eq "SIGNAL"} {
      lappend edges [[$pin getBBox] xMin] [[$pin getBBox] xMax]
    }
  }
  set box [$inst getBBox]
  set margin [ord::microns_to_dbu 0.06]
  foreach layer {M3 M5} {
    odb::dbObstruction_create $block [$tech findLayer $layer] [expr {[tcl::mathfunc::min {*}$edges] - $margin}] \
      [$box yMin] [expr {[tcl::mathfunc::max {*}$edges] + $margin}] [$box yMax]
  }
}

# The taps were evened out on estimated wires, but the clock wires of the middle slices, where the lane buses
# cross, come out longer once routed. A first route measures the taps again, and the others are delayed to match.
source [file join [file dirname [info script]] trunk.tcl]
set taps [lmap index {0 1 2 3 4 5 6 7} {[[$block findInst clkbuf_trunk_3_$index] findITerm Y] getNet}]
global_route -congestion_iterations 30 -allow_congestion
balance_taps $block [[ord::get_db] findMaster $::env(CLOCK_TRUNK_BUFFER)] $taps global_routing
detailed_placement
