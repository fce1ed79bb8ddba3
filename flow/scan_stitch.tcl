set block [ord::get_db_block]

# a first placement gives the flops their places
global_placement -density [place_density_with_lb_addon]

# clock port of a clock pin, back through clock gates, buffers and inverters
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# scan flops by clock
set clk_flops {}
set pclk_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  lassign [$inst getLocation] x y
  switch $port {
    clk {lappend clk_flops [list $inst $x $y]}
    pclk {lappend pclk_flops [list $inst $x $y]}
    default {error "scan flop [$inst getName] is clocked from '$port', neither clk nor pclk"}
  }
}

# The first stage of a synchronizer (register sample of msd_sync) must not end a chain, since its output then
# reaches a port as a second, unsynchronized path.
proc first_stage {inst} {
  return [regexp {(^|[./])sample(\[[0-9]+\])?($|\$)} [$inst getName]]
}

# Each chain runs east along the upper half of its band and back west along the lower half, so that both ends lie
# at the west edge with the scan ports.
proc loop_order {flops} {
  set by_y [lsort -real -index 2 $flops]
  set half [expr {[llength $by_y] / 2}]
  set lower [lsort -real -decreasing -index 1 [lrange $by_y 0 [expr {$half - 1}]]]
  set upper [lsort -real -index 1 [lrange $by_y $half end]]
  set order {}
  foreach flop [concat $upper $lower] {
    lappend order [lindex $flop 0]
  }
  return $order
}

proc stitch {block chain order} {
  set last_plain [lindex $order end]
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    if {![first_stage [lindex $order $index]]} {
      set last_plain [lindex $order $index]
      set order [concat [lreplace $order $index $index] [list $last_plain]]
      break
    }
  }

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_$chain"]
    $scan_in connect $previous
  }
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set output [$flop findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_[$flop getName]"]
      $output connect $previous
    }
  }

  # the scan output leaves its tie cell for the chain's last flop
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    set loads 0
    foreach pin [$tied getITerms] {
      if {[$pin isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach pin [$tied getITerms] {
        odb::dbInst_destroy [$pin getInst]
      }
      odb::dbNet_destroy $tied
    }
  }
  puts "scan: chain $chain has [llength $order] flops"
}

# 16 chains on clk in horizontal bands of equal count, one on pclk
set clk_flops [lsort -real -index 2 $clk_flops]
set chains 16
set count [llength $clk_flops]
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]
  stitch $block $chain [loop_order [lrange $clk_flops $first $last]]
}
stitch $block 16 [loop_order $pclk_flops]
