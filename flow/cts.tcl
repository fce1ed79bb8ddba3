source [file join [file dirname [info script]] trunk.tcl]

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set slice_width [expr {($core_right - $core_left) / 8.0}]

# Repairs would also buffer nets against crosstalk, which no limit asks for and which costs buffers and tracks
# along the whole length.
set_signoff_parts -noise_cures 0

# Clock wires route on M4 to M7, whose resistance is near M5's, so they are priced as M5 (19 ohm/um) rather than
# as the platform's mean clock wire (51 ohm/um).
set_wire_rc -clock -layer M5

# register files off the clock net while the tree is built
set clock_net [[$block findBTerm clk] getNet]
set macro_pins {}
set middle_bottom $core_bottom
set middle_top [ord::dbu_to_microns [$core yMax]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  foreach name {rclk wclk} {
    set pin [$inst findITerm $name]
    if {[$pin getNet] eq $clock_net} {
      $pin disconnect
      lappend macro_pins $pin
    }
  }
  lassign [$inst getLocation] x y
  set bottom [ord::dbu_to_microns $y]
  set top [ord::dbu_to_microns [[$inst getBBox] yMax]]
  if {$bottom > ($core_bottom + $middle_top) / 2.0} {
    set middle_top [expr {min($middle_top, $bottom)}]
  } else {
    set middle_bottom [expr {max($middle_bottom, $top)}]
  }
}
if {[llength $macro_pins] != 40} {
  error "expected 40 register-file clock pins on clk, found [llength $macro_pins]"
}
set trunk_y [expr {($middle_bottom + $middle_top) / 2.0}]

# clock trunk from the pin in the middle of the south edge
set trunk_master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_BUFFER)]
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set taps [build_trunk $block $trunk_master clkbuf_trunk $clock_net $pin_x $core_bottom $core_left $slice_width \
  $trunk_y CLOCK]

# every sink of clk moves to the tap of its slice
foreach pin [$clock_net getITerms] {
  set inst [$pin getInst]
  if {[$inst getName] eq "clkbuf_trunk_root"} {
    continue
  }
  $pin disconnect
  $pin connect [lindex $taps [slice_of $inst $core_left $slice_width]]
}

# The registers behind one clock gate can spread over half the die (a lane's descriptor stages follow the bus),
# and a tree that wide is deep, so every other branch would wait for it. Each gate is copied for every group of
# its registers within the width of a cluster, placed at the group's centre and clocked from its slice's tap.
set cluster_width $::env(CLOCK_GATE_SPAN)
set copies 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  set sinks {}
  foreach pin [$gated getITerms] {
    if {[$pin isInputSignal]} {
      lassign [[$pin getInst] getLocation] x y
      lappend sinks [list $pin [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
  }
  set groups {}
  set group {}
  foreach sink [lsort -real -index 1 $sinks] {
    if {[llength $group] && [lindex $sink 1] - [lindex $group 0 1] > $cluster_width} {
      lappend groups $group
      set group {}
    }
    lappend group $sink
  }
  lappend groups $group
  if {[llength $groups] < 2} {
    continue
  }

  # the gate keeps the group nearest to it
  set gate_x [ord::dbu_to_microns [lindex [$inst getLocation] 0]]
  set nearest 0
  set best 1e9
  for {set index 0} {$index < [llength $groups]} {incr index} {
    set centre [expr {([lindex $groups $index 0 1] + [lindex $groups $index end 1]) / 2.0}]
    if {abs($centre - $gate_x) < $best} {
      set best [expr {abs($centre - $gate_x)}]
      set nearest $index
    }
  }
  for {set index 0} {$index < [llength $groups]} {incr index} {
    if {$index == $nearest} {
      continue
    }
    set members [lindex $groups $index]
    set x [expr {[tcl::mathop::+ {*}[lmap sink $members {lindex $sink 1}]] / [llength $members]}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $members {lindex $sink 2}]] / [llength $members]}]
    set name "[$inst getName]_copy$index"
    set copy [odb::dbInst_create $block [$inst getMaster] $name]
    $copy setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $copy setPlacementStatus PLACED
    foreach input {ENA SE} {
      [$copy findITerm $input] connect [[$inst findITerm $input] getNet]
    }
    set slice [expr {min(7, max(0, int(($x - $core_left) / $slice_width)))}]
    [$copy findITerm CLK] connect [lindex $taps $slice]
    set output [odb::dbNet_create $block "${name}_net"]
    $output setSigType CLOCK
    [$copy findITerm GCLK] connect $output
    foreach sink $members {
      set pin [lindex $sink 0]
      $pin disconnect
      $pin connect $output
    }
    incr copies
  }
}
puts "clock: $copies clock gate copies"

# The trees behind the clock gates are built first, so that the slice trees below the taps, built next, see
# their insertion delay and balance against it.
set gated_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
clock_tree_synthesis -clk_nets $gated_nets -buf_list $::env(CTS_BUF_LIST) {*}$::env(CTS_TREE_ARGS)
set tree_nets [lmap net $taps {$net getName}]
lappend tree_nets [[[$block findBTerm pclk] getNet] getName]
clock_tree_synthesis -clk_nets $tree_nets -buf_list $::env(CTS_BUF_LIST) {*}$::env(CTS_TREE_ARGS)

# Leaf nets of the ungated tree: nets that drive register clock pins and lie below a tap without a clock gate
# on the way.
set leaves {}
set frontier $taps
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    set registers 0
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        continue
      }
      set master [[$pin getInst] getMaster]
      if {[$master isSequential] && ![string match ICG* [$master getName]]} {
        incr registers
      } elseif {[string match BUF* [$master getName]]} {
        lappend next [[[$pin getInst] findITerm Y] getNet]
      }
    }
    if {$registers > 0} {
      lappend leaves $net
    }
  }
  set frontier $next
}

# Each register file gets a buffer of its own beside the leaf buffer nearest to its clock pins, driven from the
# same net, so that it is clocked with the registers around it without loading their leaf. The queue banks take
# theirs one level further up. Their inputs come from registers with over 200 ps of setup slack, and their hold
# times took two to three hold buffers on each of some 2,300 inputs at the pin edges, where routing is tight. The
# residue macros' write data has no slack to give.
proc driver {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getInst]
    }
  }
  return NULL
}
set leaf_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) end]]
foreach inst [lsort -unique [lmap pin $macro_pins {$pin getInst}]] {
  set box [[$inst findITerm rclk] getBBox]
  set best ""
  set best_distance 1e18
  foreach net $leaves {
    lassign [[driver $net] getLocation] x y
    set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set parent [[[driver $best] findITerm A] getNet]
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    set parent [[[driver $parent] findITerm A] getNet]
  }
  lassign [[driver $best] getLocation] x y
  set name "clkbuf_macro_[regsub -all {[^A-Za-z0-9]+} [$inst getName] _]"
  set clock [add_buffer $block $leaf_master $name [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $parent]
  foreach name {rclk wclk} {
    [$inst findITerm $name] connect $clock
  }
  puts [format "clock: %s beside %s, %.1f um from its clock pins" [$inst getName] [[driver $best] getName] \
    [ord::dbu_to_microns $best_distance]]
}

# Each tap's tree is balanced on its own, so the slices come out at different latencies.
balance_taps $block $trunk_master $taps placement

# The placement left scan_en a tree of some twenty levels, grown by repair against a single-cycle bound. It is
# replaced by a trunk like the clock's, from the port on the west edge to a tap per slice.
set scan_net [[$block findBTerm scan_en] getNet]
set scan_loads {}
set old_cells {}
set frontier [list [list $scan_net 0]]
while {[llength $frontier]} {
  set next {}
  foreach entry $frontier {
    lassign $entry net inverted
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} {
        continue
      }
      set inst [$pin getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV)} $master]} {
        lappend old_cells $inst
        lappend next [list [[$inst findITerm Y] getNet] [expr {$inverted ^ [regexp {^(INV|CKINV)} $master]}]]
      } elseif {$inverted} {
        error "scan_en reaches [$inst getName]/[[$pin getMTerm] getName] inverted"
      } else {
        lappend scan_loads $pin
      }
    }
  }
  set frontier $next
}
set old_nets [lmap inst $old_cells {[$inst findITerm Y] getNet}]
foreach pin $scan_loads {
  $pin disconnect
}
foreach inst $old_cells {
  odb::dbInst_destroy $inst
}
foreach net $old_nets {
  odb::dbNet_destroy $net
}
set port_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
set port_y [ord::dbu_to_microns [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
set scan_taps [build_trunk $block $trunk_master scanbuf_trunk $scan_net $core_left $port_y $core_left $slice_width \
  [expr {$trunk_y + 2.16}] SIGNAL]

# Each tap drives a grid of four by four buffers over its slice, one at the centre of each group of loads.
set core_top [ord::dbu_to_microns [$core yMax]]
set groups [dict create]
foreach pin $scan_loads {
  lassign [[$pin getInst] getLocation] x y
  set x [ord::dbu_to_microns $x]
  set y [ord::dbu_to_microns $y]
  set slice [expr {min(7, max(0, int(($x - $core_left) / $slice_width)))}]
  set column [expr {min(3, max(0, int(4 * ($x - $core_left - $slice * $slice_width) / $slice_width)))}]
  set row [expr {min(3, max(0, int(4 * ($y - $core_bottom) / ($core_top - $core_bottom))))}]
  dict lappend groups "$slice $column $row" [list $pin $x $y]
}
set group_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) end]]
dict for {key members} $groups {
  lassign $key slice column row
  set x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]
  set y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / [llength $members]}]
  set net [add_buffer $block $group_master scanbuf_${slice}_${column}_$row $x $y [lindex $scan_taps $slice] SIGNAL]
  foreach member $members {
    [lindex $member 0] connect $net
  }
}
puts "scan: [llength $old_cells] cells of the old scan_en tree removed,\
  [llength $scan_loads] loads on [dict size $groups] buffers"

global_connect
