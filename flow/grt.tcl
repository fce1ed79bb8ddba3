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

# The taps were evened out on estimated wires, but the clock wires of the middle slices, where the lane buses
# cross, come out longer once routed. A first route measures the taps again, and the others are delayed to match.
source [file join [file dirname [info script]] trunk.tcl]
set block [ord::get_db_block]
set taps [lmap index {0 1 2 3 4 5 6 7} {[[$block findInst clkbuf_trunk_3_$index] findITerm Y] getNet}]
global_route -congestion_iterations 30 -allow_congestion
balance_taps $block [[ord::get_db] findMaster $::env(CLOCK_TRUNK_BUFFER)] $taps global_routing
detailed_placement
