# Chains were stitched by place before the tree. Neighbours on one clock leaf need no hold buffer, while a step
# between leaves needed one in a third of all cases (4,564 of 15,196 at 33c428f), so each chain is stitched again
# with its flops grouped by leaf net: the groups follow the chain's loop by their centres, and inside a group the
# flops follow the loop by place.
set block [ord::get_db_block]

proc data_loads {net} {
  set loads {}
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} {
      lappend loads $pin
    }
  }
  return $loads
}

# the scan input pin reached from a net through buffers and inverter pairs that repair put in, and those cells
proc next_scan_pin {net {inverted 0}} {
  foreach pin [data_loads $net] {
    set inst [$pin getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$pin getMTerm] getName] eq "SI" && !$inverted} {
      return [list $pin {}]
    }
    if {[regexp {^(BUF|INV|CKINVDC)x} $master -> kind]} {
      lassign [next_scan_pin [[$inst findITerm Y] getNet] [expr {$inverted ^ ($kind ne "BUF")}]] found cells
      if {$found ne ""} {
        return [list $found [concat [list $inst] $cells]]
      }
    }
  }
  return [list "" {}]
}

proc first_stage {inst} {
  return [regexp {(^|[./])sample(\[[0-9]+\])?($|\$)} [$inst getName]]
}

set restitched 0
set path_buffers {}
foreach scan_in [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$scan_in getName] -> chain]} {
    continue
  }

  # the chain as stitched: its flops, the net into its first one and the pin that leads on to scan_out
  set flops {}
  set pin [lindex [next_scan_pin [$scan_in getNet]] 0]
  set head [$pin getNet]
  while {$pin ne ""} {
    set flop [$pin getInst]
    lappend flops $flop
    set tail_net [[$flop findITerm QN] getNet]
    lassign [next_scan_pin $tail_net] pin buffers
    lappend path_buffers {*}$buffers
  }
  # scan_out's own buffer is moved to the new last flop, and the cells between it and the old one go
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tail_load ""
  set net [$scan_out getNet]
  while {$net ne $tail_net} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|CKINVDC)x} [[$driver getMaster] getName]]} {
      error "scan_out\[$chain\] is not reached from the chain's last flop through buffers and inverters"
    }
    if {$tail_load eq ""} {
      set tail_load [$driver findITerm A]
    } else {
      lappend path_buffers $driver
    }
    set net [[$driver findITerm A] getNet]
  }

  # groups by leaf, in loop order of their centres
  set median [lindex [lsort -integer [lmap flop $flops {lindex [$flop getLocation] 1}]] [expr {[llength $flops] / 2}]]
  set groups [dict create]
  foreach flop $flops {
    dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set upper {}
  set lower {}
  dict for {leaf members} $groups {
    set x 0
    set y 0
    foreach flop $members {
      lassign [$flop getLocation] fx fy
      incr x $fx
      incr y $fy
    }
    set entry [list $members [expr {double($x) / [llength $members]}]]
    if {double($y) / [llength $members] >= $median} {
      lappend upper $entry
    } else {
      lappend lower $entry
    }
  }
  set order {}
  foreach entry [lsort -real -index 1 $upper] {
    foreach flop [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} [lindex $entry 0]] {
      lappend order $flop
    }
  }
  foreach entry [lsort -real -decreasing -index 1 $lower] {
    foreach flop [lsort -decreasing -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} [lindex $entry 0]] {
      lappend order $flop
    }
  }
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    set flop [lindex $order $index]
    if {![first_stage $flop]} {
      set order [concat [lreplace $order $index $index] [list $flop]]
      break
    }
  }

  # stitch again
  foreach flop $order {
    [$flop findITerm SI] disconnect
  }
  set previous $head
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set output [$flop findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_[$flop getName]"]
      $output connect $previous
    }
  }
  if {$tail_load eq ""} {
    $scan_out disconnect
    $scan_out connect $previous
  } else {
    $tail_load disconnect
    $tail_load connect $previous
  }
  incr restitched [llength $order]
}

# buffers of the old scan paths that are left without loads
set removed 0
set again 1
while {$again} {
  set again 0
  set kept {}
  foreach inst $path_buffers {
    set net [[$inst findITerm Y] getNet]
    if {[llength [data_loads $net]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set again 1
    } else {
      lappend kept $inst
    }
  }
  set path_buffers $kept
}
puts "scan: $restitched flops stitched again by clock leaf, $removed idle buffers removed"
