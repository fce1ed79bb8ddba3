set platform $::env(PLATFORM_DIR)
set gates $::env(GATES_DIR)
file mkdir reports
source $::env(MSD_ROOT)/flow/corners.tcl

read_db $::env(BASE_DB)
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
  global block registers
  if {![dict exists $registers $name]} {
    error "no register $name"
  }
  return [dict get $registers $name]
}

proc output_net {name} {
  return [[[flop $name] findITerm QN] getNet]
}

# A copy of an input port's value behind its port buffer: the first net of even inversion through the buffers and
# inverters that follow the port. Sign-off asks every port to meet a buffer before any logic.
proc port_net {name} {
  global block
  set front [list [list [[$block findBTerm $name] getNet] 0]]
  while {[llength $front] > 0} {
    set next {}
    foreach entry $front {
      lassign $entry net parity
      foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} {
          continue
        }
        set master [[[$pin getInst] getMaster] getName]
        if {![regexp {^(BUF|INV)x} $master -> kind]} {
          continue
        }
        set output [[[$pin getInst] findITerm Y] getNet]
        set odd [expr {$parity ^ ($kind eq "INV")}]
        if {!$odd} {
          return $output
        }
        lappend next [list $output $odd]
      }
    }
    set front $next
  }
  error "no buffered copy of $name"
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

# core-access decode of the apb slave
set before [$block findNet $::env(CORE_ACCESS_NET)]
set loads [lmap pin [$before getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
set after [odb::dbNet_create $block eco_core_access]
set ports [dict create core_access_before $before core_access $after apb_pwrite [port_net apb_pwrite]]
for {set bit 2} {$bit < 12} {incr bit} {
  dict set ports apb_paddr\[$bit\] [port_net apb_paddr\[$bit\]]
}
set access_gates [add_gates $gates/csr_access_gates.v eco_access_ $ports]
foreach pin $loads {
  $pin disconnect
  $pin connect $after
}
puts "eco: [llength $loads] loads of $::env(CORE_ACCESS_NET) moved to eco_core_access"
lappend touched {*}[dict values $ports]

# read data of a settings read: the 1.0 gates of prdata_reg[9:0] load the slave's copy for these addresses
set ports [dict create apb_pwrite [port_net apb_pwrite] apb_psel [port_net apb_psel]]
for {set bit 2} {$bit < 12} {incr bit} {
  dict set ports apb_paddr\[$bit\] [port_net apb_paddr\[$bit\]]
}
foreach {port register} {rst_n_out_n u_apb_reset.rst_n_out taken_n u_csr.taken ready_sync_n u_csr.ready_synchronizer.q
    access_wait_n u_csr.access_wait request_n u_csr.request acknowledge_sync_n u_csr.acknowledge_synchronizer.q
    access_active_n u_csr.access_active response_ok_n u_csr.response_ok xfer_write_n u_csr.xfer_write} {
  dict set ports $port [output_net $register]
}
set inputs {}
for {set bit 0} {$bit < 10} {incr bit} {
  dict set ports response_data_n\[$bit\] [output_net u_csr.response_data\[$bit\]]
  dict set ports prdata_n\[$bit\] [output_net u_csr.prdata_reg\[$bit\]]
  set pin [[flop u_csr.prdata_reg\[$bit\]] findITerm D]
  dict set ports prdata_next_before\[$bit\] [$pin getNet]
  dict set ports prdata_next\[$bit\] [odb::dbNet_create $block eco_prdata_next_$bit]
  lappend inputs $pin
}
set read_data_gates [add_gates $gates/csr_read_data_gates.v eco_read_data_ $ports]
for {set bit 0} {$bit < 10} {incr bit} {
  set pin [lindex $inputs $bit]
  $pin disconnect
  $pin connect [dict get $ports prdata_next\[$bit\]]
}
lappend touched {*}[dict values $ports]

# channel order of the slave
set ports {}
foreach {port register} {request_n u_csr.request acknowledge_sync_n u_csr.acknowledge_synchronizer.q
    access_wait_n u_csr.access_wait config_pending_n u_csr.config_pending loaded_sync_n u_csr.loaded_synchronizer.q} {
  dict set ports $port [output_net $register]
}
set moved {}
foreach signal {start_access start_config} {
  set before [$block findNet $::env([string toupper $signal]_NET)]
  dict set ports ${signal}_before $before
  dict set ports $signal [odb::dbNet_create $block eco_$signal]
  dict set moved $signal [lmap pin [$before getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
}
set order_gates [add_gates $gates/csr_order_gates.v eco_order_ $ports]
foreach signal {start_access start_config} {
  foreach pin [dict get $moved $signal] {
    $pin disconnect
    $pin connect [dict get $ports $signal]
  }
  puts "eco: [llength [dict get $moved $signal]] loads of [[dict get $ports ${signal}_before] getName] moved to eco_$signal"
}
lappend touched {*}[dict values $ports]

# settings joined to the read values
set ports {}
for {set bit 0} {$bit < 2} {incr bit} {
  dict set ports read_kind_n\[$bit\] [output_net u_csr.read_kind\[$bit\]]
}
for {set bit 0} {$bit < 6} {incr bit} {
  dict set ports read_index_n\[$bit\] [output_net u_csr.read_index\[$bit\]]
}
for {set bit 0} {$bit < 80} {incr bit} {
  dict set ports capacity_n\[$bit\] [output_net u_csr.capacity\[$bit\]]
}
for {set bit 0} {$bit < 3} {incr bit} {
  dict set ports level_shift_n\[$bit\] [output_net u_csr.level_shift\[$bit\]]
}
set inputs {}
for {set bit 0} {$bit < 10} {incr bit} {
  set pin [[flop u_csr.read_value\[$bit\]] findITerm D]
  dict set ports read_data\[$bit\] [$pin getNet]
  dict set ports read_value_next\[$bit\] [odb::dbNet_create $block eco_read_value_next_$bit]
  lappend inputs $pin
}
set setting_gates [add_gates $gates/csr_setting_gates.v eco_setting_ $ports]
for {set bit 0} {$bit < 10} {incr bit} {
  set pin [lindex $inputs $bit]
  $pin disconnect
  $pin connect [dict get $ports read_value_next\[$bit\]]
}
lappend touched {*}[dict values $ports]

# New cells start at the middle of the cells that they join, or beside the driver of the net whose loads they took
# (the address nets also reach the port buffers at the west edge), and only they move in legalization.
proc start_place {cells {anchor {}}} {
  global block
  set points {}
  foreach inst $cells {
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$anchor ne {} || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set owner [$other getInst]
        if {[$owner getPlacementStatus] ne "NONE" && $owner ni $cells} {
          lappend points [$owner getLocation]
        }
      }
    }
  }
  if {$anchor ne {}} {
    set points [list [$anchor getLocation]]
  }
  set x [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points]))}]
  foreach inst $cells {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  puts [format "eco: %d cells start at %.2f %.2f um" [llength $cells] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

proc driver {name} {
  global block
  foreach pin [[$block findNet $name] getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getInst]
    }
  }
  error "no driver of $name"
}

start_place $access_gates [driver $::env(CORE_ACCESS_NET)]
start_place $read_data_gates [flop u_csr.prdata_reg\[0\]]
start_place $order_gates [driver $::env(START_CONFIG_NET)]
start_place $setting_gates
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
foreach inst [concat $access_gates $read_data_gates $order_gates $setting_gates] {
  lassign [$inst getLocation] x y
  puts [format "eco cell %-28s %-22s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# the touched nets routed again
foreach inst [concat $access_gates $read_data_gates $order_gates $setting_gates] {
  foreach pin [$inst getITerms] {
    if {[$pin getNet] ne "NULL" && [[$pin getNet] getSigType] eq "SIGNAL"} {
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
detailed_route -output_drc reports/eco_readback_drc.rpt -verbose 0

# timing on extracted wires
extract_wires reports/eco_readback.spef
foreach corner {slow fast} {
  puts [format "eco timing %s: setup %.1f ps, hold %.1f ps" $corner [sta::worst_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner]]
}
report_checks -through [get_nets eco_core_access] -path_delay max -format full_clock_expanded -digits 1
report_checks -to [get_pins -of_objects [get_cells u_csr.read_value*] -filter "name == D"] -path_delay max -digits 1
report_checks -to [get_pins -of_objects [get_cells u_csr.read_value*] -filter "name == D"] -path_delay min -digits 1 \
  -corner fast

set antennas [check_antennas -report_file reports/eco_readback_antennas.rpt]
puts "eco antennas: $antennas nets"

filler_placement $::env(FILL_CELLS)
check_placement
write_db $::env(ECO_DB)
