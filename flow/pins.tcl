set block [ord::get_db_block]
set die [$block getDieArea]
set die_left [ord::dbu_to_microns [$die xMin]]
set die_right [ord::dbu_to_microns [$die xMax]]
set die_bottom [ord::dbu_to_microns [$die yMin]]
set die_top [ord::dbu_to_microns [$die yMax]]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_width [expr {[ord::dbu_to_microns [$core xMax]] - $core_left}]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set slice_width [expr {$core_width / 8.0}]

# the macro bands that pins keep clear of, as in floorplan.tcl
set queue_width 8.36
set queue_height 33.6
set residue_width 8.36
set halo $::env(MACRO_ROWS_HALO_X)

proc bus {name first count} {
  set pins {}
  for {set bit $first} {$bit < $first + $count} {incr bit} {
    lappend pins "$name\[$bit\]"
  }
  return $pins
}

# spreads pins evenly, in order, over segments {from to} of the edge at x or y = across
proc spread {pins layer edge across segments} {
  set length 0.0
  foreach segment $segments {
    set length [expr {$length + [lindex $segment 1] - [lindex $segment 0]}]
  }
  set step [expr {$length / [llength $pins]}]
  set index 0
  foreach pin $pins {
    set distance [expr {($index + 0.5) * $step}]
    foreach segment $segments {
      lassign $segment from to
      if {$distance <= $to - $from} {
        break
      }
      set distance [expr {$distance - ($to - $from)}]
    }
    set along [expr {$from + $distance}]
    if {$edge eq "north" || $edge eq "south"} {
      set location [list $along $across]
    } else {
      set location [list $across $along]
    }
    place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# input modules on the north edge, link 2i over the left half of slice i between its macros, link 2i+1 right
for {set link 0} {$link < 16} {incr link} {
  set slice [expr {$link / 2}]
  set inner_left [expr {$core_left + $slice * $slice_width + $queue_width + $halo + 1.0}]
  set inner_right [expr {$core_left + ($slice + 1) * $slice_width - $queue_width - $halo - 1.0}]
  set middle [expr {($inner_left + $inner_right) / 2.0}]
  if {$link % 2 == 0} {
    set segment [list $inner_left $middle]
  } else {
    set segment [list $middle $inner_right]
  }
  set pins [concat [list "im_valid\[$link\]"] [bus im_desc [expr {48 * $link}] 48] [list "im_ready\[$link\]"]]
  spread $pins M5 north $die_top [list $segment]
}

# middle modules on the south edge, MM m under slice m, clear of the residue macros and the clock pins
# The residue macros' own pins face west, so the MM pins leave a wider gap on that side for their wires.
set pin_edge_gap 6.0
set centre [expr {$core_left + $core_width / 2.0}]
for {set mm 0} {$mm < 8} {incr mm} {
  set left [expr {$core_left + $mm * $slice_width + 0.5}]
  set right [expr {$core_left + ($mm + 1) * $slice_width - 0.5}]
  if {$mm % 2 == 1} {
    set macro_centre [expr {$core_left + ($mm + 0.5) * $slice_width}]
    set segments [list [list $left [expr {$macro_centre - $residue_width / 2.0 - $halo - $pin_edge_gap}]] \
      [list [expr {$macro_centre + $residue_width / 2.0 + $halo}] $right]]
  } elseif {$mm == 4} {
    set segments [list [list [expr {$centre + 2.0}] $right]]
  } else {
    set segments [list [list $left $right]]
  }
  if {$mm == 3} {
    set segments [lreplace $segments end end [list [lindex $segments end 0] [expr {$centre - 2.0}]]]
  }
  set pins [concat [bus mm_valid [expr {2 * $mm}] 2] [bus mm_desc [expr {96 * $mm}] 96] \
    [bus mm_src [expr {8 * $mm}] 8] [bus mm_copy [expr {16 * $mm}] 16] [bus mm_link [expr {40 * $mm}] 40] \
    [bus mm_link_valid [expr {2 * $mm}] 2] [bus mm_credit [expr {2 * $mm}] 2] [bus mm_rel_valid $mm 1] \
    [bus mm_rel_ptr [expr {20 * $mm}] 20] [bus mm_rel_class [expr {8 * $mm}] 8] \
    [bus mm_rel_src [expr {4 * $mm}] 4] [bus mm_rel_om [expr {3 * $mm}] 3]]
  spread $pins M5 south $die_bottom $segments
}

# core clock and reset at the middle of the south edge
place_pin -pin_name clk -layer M5 -location [list $centre $die_bottom] -force_to_die_boundary
place_pin -pin_name rst_n -layer M5 -location [list [expr {$centre + 0.96}] $die_bottom] -force_to_die_boundary

# output-module credits on the east edge below the north band
set side_top [expr {$core_top - $queue_height - $halo - 1.0}]
set side [list [list [expr {$core_bottom + 1.0}] $side_top]]
spread [bus om_credit 0 64] M4 east $die_right $side

# APB with its clock and reset, and scan, on the west edge below the north band
set pins [concat [bus apb_paddr 0 12] [list apb_psel apb_penable apb_pwrite] [bus apb_pwdata 0 32] \
  [bus apb_prdata 0 32] [list apb_pready apb_pslverr pclk presetn scan_en test_mode] \
  [bus scan_in 0 17] [bus scan_out 0 17]]
spread $pins M4 west $die_left $side

# every port placed
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "ports without a pin: [lrange $unplaced 0 20]"
}
