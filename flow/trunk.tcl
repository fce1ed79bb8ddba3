proc add_buffer {block master name x y input {type CLOCK}} {
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType $type
  [$inst findITerm Y] connect $output
  return $output
}

# A binary tree along the long axis: a root buffer at the port drives the centre of the middle band, and each
# level halves its span, so that every tap sees the same wire and cells. The eight taps sit at the slice centres
# and are returned from west to east.
proc build_trunk {block master prefix source root_x root_y core_left slice_width trunk_y type} {
  set root [add_buffer $block $master ${prefix}_root $root_x $root_y $source $type]
  set level [list [list $root [expr {$core_left + 4 * $slice_width}]]]
  set span [expr {2 * $slice_width}]
  set depth 0
  while {[llength $level] < 8} {
    set next {}
    set index 0
    foreach node $level {
      lassign $node net x
      if {$depth == 0} {
        set children [list $x]
      } else {
        set children [list [expr {$x - $span}] [expr {$x + $span}]]
      }
      foreach child $children {
        set name ${prefix}_${depth}_$index
        lappend next [list [add_buffer $block $master $name $child $trunk_y $net $type] $child]
        incr index
      }
    }
    if {$depth > 0} {
      set span [expr {$span / 2.0}]
    }
    incr depth
    set level $next
  }
  return [lmap node [lsort -real -index 1 $level] {lindex $node 0}]
}

proc slice_of {inst core_left slice_width} {
  set x [ord::dbu_to_microns [lindex [$inst getLocation] 0]]
  return [expr {min(7, max(0, int(($x - $core_left) / $slice_width)))}]
}

# register clock pins below a tap, through the tree and the clock gates
proc tap_registers {tap} {
  set pins {}
  set frontier [list $tap]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
          continue
        }
        set inst [$pin getInst]
        set master [$inst getMaster]
        if {[string match ICG* [$master getName]]} {
          lappend next [[$inst findITerm GCLK] getNet]
        } elseif {[$master isSequential]} {
          lappend pins "[$inst getName]/[[$pin getMTerm] getName]"
        } elseif {[string match BUF* [$master getName]]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set frontier $next
  }
  return $pins
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach name $pins {
    set sum [expr {$sum + [get_property [get_pins $name] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Buffers ahead of the earlier taps bring every slice to the latest one. The trunk names its tap buffers
# clkbuf_trunk_3_0 to clkbuf_trunk_3_7 from west to east.
proc balance_taps {block master taps parasitics} {
  set tap_pins [lmap tap $taps {tap_registers $tap}]
  estimate_parasitics -$parasitics
  set means [lmap pins $tap_pins {mean_arrival $pins}]
  set target [tcl::mathfunc::max {*}$means]
  for {set round 0} {$round < 6} {incr round} {
    puts [format "clock: tap means on %s wires %s ps" $parasitics [join [lmap mean $means {format %.1f $mean}] " "]]
    set late 1
    for {set index 0} {$index < 8} {incr index} {
      if {$target - [lindex $means $index] < $::env(CLOCK_TAP_TOLERANCE)} {
        continue
      }
      set late 0
      set tap_buffer [$block findInst clkbuf_trunk_3_$index]
      set input [[$tap_buffer findITerm A] getNet]
      lassign [$tap_buffer getLocation] x y
      set name clkbuf_trunk_delay_${parasitics}_${index}_$round
      set delay [add_buffer $block $master $name [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $input]
      [$tap_buffer findITerm A] disconnect
      [$tap_buffer findITerm A] connect $delay
    }
    if {$late} {
      break
    }
    estimate_parasitics -$parasitics
    set means [lmap pins $tap_pins {mean_arrival $pins}]
  }
}
