set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set slice_width [expr {($core_right - $core_left) / 8.0}]
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)

# macros by query
set queue_banks {}
set residue_rams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeregfile_128x64" && [string match *u_queue* [$inst getName]]} {
    lappend queue_banks [$inst getName]
  } elseif {$master eq "fakeregfile_64x64"} {
    lappend residue_rams [$inst getName]
  }
}
set queue_banks [lsort -dictionary $queue_banks]
set residue_rams [lsort -dictionary $residue_rams]
if {[llength $queue_banks] != 16 || [llength $residue_rams] != 4} {
  error "expected 16 queue banks and 4 residue macros, found [llength $queue_banks] and [llength $residue_rams]"
}

# The macro pins lie on M4 at 0.060 um plus multiples of 0.144 from the macro's bottom edge, and the M4 tracks at
# 0.012 plus multiples of 0.048. A bottom edge on a multiple of 0.048 puts every pin on a track.
set pin_grid 0.048

# Queue banks go in the north band, two per slice at its edges, with their pins facing the slice centre. Bank 0
# of IM i (link 2i) is the left one and is mirrored.
set queue_width 8.36
set queue_height 33.6
set queue_bottom [expr {floor(($core_top - $queue_height) / $pin_grid + 1e-6) * $pin_grid}]
for {set slice 0} {$slice < 8} {incr slice} {
  set left_edge [expr {$core_left + $slice * $slice_width}]
  set right_edge [expr {$core_left + ($slice + 1) * $slice_width}]
  place_macro -macro_name [lindex $queue_banks [expr {2 * $slice}]] \
    -location [list $left_edge $queue_bottom] -orientation MY -exact
  place_macro -macro_name [lindex $queue_banks [expr {2 * $slice + 1}]] \
    -location [list [expr {$right_edge - $queue_width}] $queue_bottom] -orientation R0 -exact
}

# residue macros flush with the south edge at the centres of slices 1, 3, 5 and 7
set residue_width 8.36
set residue_bottom [expr {ceil($core_bottom / $pin_grid - 1e-6) * $pin_grid}]
for {set pair 0} {$pair < 4} {incr pair} {
  set centre [expr {$core_left + (2 * $pair + 1.5) * $slice_width}]
  place_macro -macro_name [lindex $residue_rams $pair] \
    -location [list [expr {$centre - $residue_width / 2.0}] $residue_bottom] -orientation R0 -exact
}

# taps and end caps, with the row cuts that keep cells clear of the macros
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo_x -halo_width_y $halo_y

