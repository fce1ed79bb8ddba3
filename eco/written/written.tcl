set platform $::env(PLATFORM_DIR)
set gates $::env(GATES_DIR)
file mkdir reports
source $::env(MSD_ROOT)/flow/corners.tcl

read_db $::env(START_DB)
set ::clock_tree_built 1
source $::env(CLOCKED_SDC_FILE)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set db [ord::get_db]
set block [ord::get_db_block]

# a structural netlist as a list of {master instance {pin net ...}}
proc read_gates {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set cells {}
  foreach {-> master name body} [regexp -all -inline {\n\s*(\w+_ASAP7_75t_\w+)\s+(\S+)\s*\(([^;]*)\);} $text] {
    set pins {}
    foreach {-> pin net} [regexp -all -inline {\.(\w+)\(\s*([^()\s]+)\s*\)} $body] {
      lappend pins $pin $net
    }
    lappend cells [list $master $name $pins]
  }
  return $cells
}

# Gates go in with their names prefixed. Module ports map to block nets through $ports, and the module's own
# wires become new nets.
proc add_gates {file prefix ports} {
  global db block
  set added {}
  foreach cell [read_gates $file] {
    lassign $cell master name pins
    set inst [odb::dbInst_create $block [$db findMaster $master] $prefix[string trim $name _]]
    foreach {pin net} $pins {
      if {[dict exists $ports $net]} {
        set target [dict get $ports $net]
      } else {
        set wire $prefix[string trim [string map {[ _ ] {}} $net] _]
        set target [$block findNet $wire]
        if {$target eq "NULL"} {
          set target [odb::dbNet_create $block $wire]
        }
      }
      [$inst findITerm $pin] connect $target
    }
    lappend added $inst
  }
  puts "eco: [llength $added] cells from [file tail $file]"
  return $added
}

proc flop {name} {
  global registers
  if {![dict exists $registers $name]} {
    error "no register $name"
  }
  return [dict get $registers $name]
}

proc output_net {name} {
  return [[[flop $name] findITerm QN] getNet]
}

proc new_net {name} {
  global block
  if {[$block findNet $name] ne "NULL"} {
    error "net $name exists"
  }
  return [odb::dbNet_create $block $name]
}

# A load that only carries the scan chain: a scan input, or a buffer or inverter whose loads all carry it.
proc scan_load {pin} {
  if {[$pin getMTerm] ne "NULL" && [[$pin getMTerm] getName] eq "SI"} {
    return 1
  }
  set inst [$pin getInst]
  if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
    return 0
  }
  set loads 0
  foreach other [[[$inst findITerm Y] getNet] getITerms] {
    if {[$other isInputSignal]} {
      incr loads
      if {![scan_load $other]} {
        return 0
      }
    }
  }
  return [expr {$loads > 0}]
}

proc input_pins {net} {
  return [lmap pin [$net getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
}

# registers by their RTL names
set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^(.*)\$_[A-Z0-9_]+$} [$inst getName] -> name]} {
    dict set registers [string map {\\ {}} $name] $inst
  }
}

set fillers [llength [lmap inst [$block getInsts] {expr {[[$inst getMaster] isFiller] ? $inst : [continue]}}]]
remove_fillers
puts "eco: $fillers fillers and decaps removed"
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [$inst getPlacementStatus]
}
global_route -start_incremental
set touched {}

# New registers, scan flops of the kind that the flow swaps in. Their names escape the brackets as the flow's
# registers do, or the layout's readers take the index for a bus bit and lose the pins' parasitics.
set scan_master [$db findMaster $::env(SCAN_FLOP)]
set new_flops {}
foreach group {written xfer_written} {
  for {set index 0} {$index < 9} {incr index} {
    set name [string map {[ \\[ ] \\]} [format $::env([string toupper $group]_REGISTER) $index]]
    set inst [odb::dbInst_create $block $scan_master $name]
    set output [new_net eco_${group}_n_$index]
    set input [new_net eco_${group}_next_$index]
    [$inst findITerm QN] connect $output
    [$inst findITerm D] connect $input
    dict set new_flops $group $index $inst
    lappend flops $inst
    lappend touched $output $input
  }
}
puts "eco: [llength $flops] registers added"

# The address nets run from their port buffers at the west edge to the csr, and with the flags' gates on them as
# well they reached 0.375 ns of slew (0.32 allowed), and the start of a transfer 0.322 ns. Each input of the flags
# therefore reaches its gates through a buffer of its own: an APB input's buffer takes the port beside the port's
# own buffer and leaves the 1.1 net as it was, and the others take their net beside its driver.
proc driver_cell {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getInst]
    }
  }
  error "net [$net getName] has no driver"
}
set sources [dict create pready_n [output_net u_csr.pready_reg] rst_n_out_n [output_net u_apb_reset.rst_n_out] \
  start_config [$block findNet eco_start_config]]
foreach port {apb_psel apb_penable apb_pwrite apb_paddr[2] apb_paddr[3] apb_paddr[4] apb_paddr[5] apb_paddr[6]
    apb_paddr[7] apb_paddr[8] apb_paddr[9] apb_paddr[10] apb_paddr[11]} {
  dict set sources $port [[$block findBTerm $port] getNet]
}
if {[dict get $sources start_config] eq "NULL"} {
  error "no net eco_start_config"
}
set buffer_master [$db findMaster $::env(INPUT_BUFFER)]
set input_buffers {}
set ports {}
dict for {port source} $sources {
  set name [string map {[ _ ] {}} $port]
  set buffered [new_net eco_written_${name}_buffered]
  set buffer [odb::dbInst_create $block $buffer_master eco_written_buffer_$name]
  if {[regexp {^apb_} $port]} {
    set anchor [[lindex [input_pins $source] 0] getInst]
  } else {
    set anchor [driver_cell $source]
  }
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $buffered
  $buffer setLocation {*}[$anchor getLocation]
  $buffer setPlacementStatus PLACED
  lappend input_buffers $buffer
  dict set ports $port $buffered
  lappend touched $source $buffered
}

# written flags and their held copy
for {set index 0} {$index < 9} {incr index} {
  foreach group {written xfer_written} {
    dict set ports ${group}_n\[$index\] [[[dict get $new_flops $group $index] findITerm QN] getNet]
    dict set ports ${group}_next\[$index\] [[[dict get $new_flops $group $index] findITerm D] getNet]
  }
}
set written_gates [add_gates $gates/csr_written_gates.v eco_written_ $ports]
lappend touched {*}[dict values $ports]
puts "eco: [llength $input_buffers] input buffers for the flags' gates"

# The core's load takes the setting's own value where the flag is clear. In the 1.1 netlist the held setting reaches
# the gate before the setting's register through an inverter that the held register's own enable shares, so only
# that gate's pins on the held value move to the new gates. Two of those gates read the held value inverted.
set ports [dict create config_loaded_n [output_net u_csr.config_loaded]]
for {set index 0} {$index < 9} {incr index} {
  dict set ports xfer_written_n\[$index\] [[[dict get $new_flops xfer_written $index] findITerm QN] getNet]
}
set moved {}
for {set bit 0} {$bit < 83} {incr bit} {
  set held [output_net u_csr.xfer_settings\[$bit\]]
  dict set ports xfer_settings_n\[$bit\] $held
  if {$bit < 3} {
    set setting u_csr.level_shift\[$bit\]
  } else {
    set setting u_csr.capacity\[[expr {$bit - 3}]\]
  }
  dict set ports setting_n\[$bit\] [output_net $setting]
  dict set ports xfer_load\[$bit\] [new_net eco_xfer_load_$bit]

  # nets that carry the held value through buffers and inverters, with their inversion from QN
  set parity [dict create [$held getName] 0]
  set front [list $held]
  while {[llength $front] > 0} {
    set next {}
    foreach net $front {
      foreach pin [input_pins $net] {
        set master [[[$pin getInst] getMaster] getName]
        if {[regexp {^(BUF|INV|HB)} $master -> kind] && ![scan_load $pin]} {
          set output [[[$pin getInst] findITerm Y] getNet]
          dict set parity [$output getName] [expr {[dict get $parity [$net getName]] ^ ($kind eq "INV")}]
          lappend next $output
        }
      }
    }
    set front $next
  }

  # the gate that drives the setting's register, behind any buffer
  set gate [driver_cell [[[flop $setting] findITerm D] getNet]]
  while {[regexp {^(BUF|HB)} [[$gate getMaster] getName]]} {
    set gate [driver_cell [[$gate findITerm A] getNet]]
  }
  set inverted [expr {$bit in {11 61}}]
  set pins {}
  foreach pin [$gate getITerms] {
    set net [$pin getNet]
    if {[$pin isInputSignal] && $net ne "NULL" && [dict exists $parity [$net getName]]} {
      if {[dict get $parity [$net getName]] == $inverted} {
        error "[$gate getName] of $setting reads the held value in the other polarity than the new gate gives"
      }
      lappend pins $pin
    }
  }
  if {[llength $pins] == 0} {
    error "[$gate getName] of $setting does not read u_csr.xfer_settings\[$bit\]"
  }
  dict set moved $bit $pins
}
set load_gates [add_gates $gates/csr_load_gates.v eco_load_ $ports]
set count 0
dict for {bit pins} $moved {
  foreach pin $pins {
    lappend touched [$pin getNet]
    $pin disconnect
    $pin connect [dict get $ports xfer_load\[$bit\]]
    incr count
  }
}
puts "eco: $count pins of the settings' load gates moved to eco_xfer_load"
lappend touched {*}[dict values $ports]

# Each new cell starts at the middle of the placed cells that its output drives. A cell whose loads are all new
# waits for them, and where every waiting cell does, the first one with a placed neighbour on any net goes first.
# Only new cells move in legalization.
set new_cells [concat $flops $written_gates $load_gates]
set added_cells [concat $new_cells $input_buffers]
proc neighbours {inst outputs_only} {
  set points {}
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ($outputs_only && ![$pin isOutputSignal])} {
      continue
    }
    foreach other [$net getITerms] {
      set owner [$other getInst]
      if {$owner ne $inst && [$owner getPlacementStatus] ne "NONE"} {
        lappend points [$owner getLocation]
      }
    }
  }
  return $points
}
proc start_place {cells} {
  set pending $cells
  while {[llength $pending] > 0} {
    set waiting {}
    set progress 0
    foreach inst $pending {
      set points [neighbours $inst 1]
      if {[llength $points] == 0 && !$progress && $inst eq [lindex $pending end]} {
        foreach other [concat $waiting [list $inst]] {
          set points [neighbours $other 0]
          if {[llength $points] > 0} {
            set inst $other
            set waiting [lsearch -all -inline -not -exact [concat $waiting [list $other]] $other]
            break
          }
        }
      }
      if {[llength $points] == 0} {
        lappend waiting $inst
        continue
      }
      set x [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points]))}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      set progress 1
    }
    if {!$progress} {
      error "no placed neighbour for [llength $waiting] cells"
    }
    set pending $waiting
  }
}
start_place $new_cells
global_connect

foreach inst [$block getInsts] {
  if {[dict exists $placed [$inst getName]] && [$inst getPlacementStatus] ne "NONE"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $placed [$inst getName]]} {
    $inst setPlacementStatus [dict get $placed [$inst getName]]
  }
}
check_placement
foreach inst $added_cells {
  lassign [$inst getLocation] x y
  puts [format "eco cell %-36s %-22s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# clock port of a clock pin, back through buffers and inverters
proc clock_port {pin} {
  set net [$pin getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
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

# leaf nets of the pclk tree, each with its buffer and its scan flops
set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [lsearch -exact $flops $inst] >= 0} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {[dict exists $leaves $net]} {
    dict lappend leaves $net $inst
  } elseif {[clock_port [$inst findITerm CLK]] eq "pclk"} {
    dict set leaves $net [list $inst]
  }
}
proc leaf_buffer {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getInst]
    }
  }
  error "leaf net [$net getName] has no driver"
}
proc distance {first second} {
  lassign [$first getLocation] x1 y1
  lassign [$second getLocation] x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}
puts "eco: [dict size $leaves] leaf nets on pclk"

# each new register on its nearest leaf buffer
set clocked {}
foreach inst $flops {
  set best {}
  dict for {net sinks} $leaves {
    set gap [distance $inst [leaf_buffer $net]]
    if {$best eq {} || $gap < [lindex $best 1]} {
      set best [list $net $gap]
    }
  }
  lassign $best net gap
  [$inst findITerm CLK] connect $net
  dict lappend clocked $net $inst
  puts [format "eco clock %-36s leaf %-24s buffer %-24s %.2f um away" [$inst getName] [$net getName] \
    [[leaf_buffer $net] getName] [ord::dbu_to_microns $gap]]
}
dict for {net added} $clocked {
  set before [llength [dict get $leaves $net]]
  puts [format "eco leaf %-24s sinks %d before, %d after" [$net getName] $before [expr {$before + [llength $added]}]]
  lappend touched $net
}

# The new registers join chain 16 (pclk) ahead of the nearest flop on the leaf that holds most of them: its scan
# input net feeds the first new register, and the last one feeds it. Same-leaf neighbours need no hold delay.
set main_leaf {}
dict for {net added} $clocked {
  if {$main_leaf eq {} || [llength $added] > [llength [dict get $clocked $main_leaf]]} {
    set main_leaf $net
  }
}
set center [lindex [dict get $clocked $main_leaf] 0]
set after {}
foreach inst [dict get $leaves $main_leaf] {
  if {$after eq {} || [distance $inst $center] < [distance $after $center]} {
    set after $inst
  }
}
set chain_net [[$after findITerm SI] getNet]
puts "eco: new registers stitched ahead of [$after getName] on [$chain_net getName]"

# order: registers on other leaves first, then a nearest-neighbour walk that ends on the main leaf
set order {}
set remaining $flops
set current [lindex [lmap pin [$chain_net getITerms] {expr {[$pin isOutputSignal] ? [$pin getInst] : [continue]}}] 0]
if {$current eq ""} {
  set current $after
}
while {[llength $remaining] > 0} {
  set best {}
  foreach inst $remaining {
    set late [expr {[[$inst findITerm CLK] getNet] eq $main_leaf}]
    set gap [distance $inst $current]
    set key [list $late $gap]
    if {$best eq {} || [lindex $key 0] < [lindex $best 1 0] ||
        ([lindex $key 0] == [lindex $best 1 0] && [lindex $key 1] < [lindex $best 1 1])} {
      set best [list $inst $key]
    }
  }
  set current [lindex $best 0]
  lappend order $current
  set remaining [lsearch -all -inline -not -exact $remaining $current]
}
[$after findITerm SI] disconnect
set input $chain_net
foreach inst $order {
  [$inst findITerm SI] connect $input
  set input [[$inst findITerm QN] getNet]
}
[$after findITerm SI] connect $input
lappend touched $chain_net

# each new register's scan enable from the nearest flop on its leaf, so that no branch of the enable's tree takes
# them all
foreach inst $flops {
  set nearest {}
  foreach other [dict get $leaves [[$inst findITerm CLK] getNet]] {
    if {$nearest eq {} || [distance $other $inst] < [distance $nearest $inst]} {
      set nearest $other
    }
  }
  set enable [[$nearest findITerm SE] getNet]
  [$inst findITerm SE] connect $enable
  lappend touched $enable
  puts "eco scan enable [$inst getName] from [$enable getName] beside [$nearest getName]"
}
puts "eco: chain 16 order [lmap inst $order {$inst getName}] [$after getName]"

# the touched nets routed again
foreach inst $added_cells {
  foreach pin [$inst getITerms] {
    if {[$pin getNet] ne "NULL" && [[$pin getNet] getSigType] in {SIGNAL CLOCK}} {
      lappend touched [$pin getNet]
    }
  }
}
set touched [lsort -unique $touched]
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $touched] nets to route"
global_route -end_incremental
detailed_route -output_drc reports/eco_written_drc.rpt -verbose 0

# timing on extracted wires
extract_wires reports/eco_written.spef
foreach corner {slow fast} {
  puts [format "eco timing %s: setup %.1f ps, hold %.1f ps" $corner [sta::worst_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner]]
}
report_check_types -max_slew -max_capacitance -violators -digits 1 -corner slow
set new_d [get_pins -of_objects [get_cells [lmap inst $flops {$inst getName}]] -filter "name == D || name == SI"]
report_checks -to $new_d -path_delay max -digits 1 -corner slow
report_checks -to $new_d -path_delay min -digits 1 -corner fast
report_checks -through [get_nets eco_xfer_load_*] -path_delay max -digits 1 -corner slow
report_checks -through [get_nets eco_xfer_load_*] -path_delay min -digits 1 -corner fast
report_checks -from [get_pins -of_objects [get_cells [lmap inst $flops {$inst getName}]] -filter "name == CLK"] \
  -path_delay min -digits 1 -corner fast

set antennas [check_antennas -report_file reports/eco_written_antennas.rpt]
puts "eco antennas: $antennas nets"

filler_placement $::env(FILL_CELLS)
check_placement
write_db $::env(ECO_DB)
