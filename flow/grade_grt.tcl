source [file join [file dirname [info script]] grt.tcl]

# The grade's global route overflowed on M2 alone, inside the allocator, where cells fill a third of the area and
# need few M2 tracks for their pins. M2 keeps a fifth of its tracks for pin access instead of 30%.
set_global_routing_layer_adjustment M2 0.20
