set block [ord::get_db_block]
set db [ord::get_db]

# scan enable net
set scan_en [$block findBTerm scan_en]
if {$scan_en eq "NULL"} {
  error "no scan_en port"
}
set enable_net [$scan_en getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $scan_en connect $enable_net
}

# Every DFFHQN becomes the SDFH of its size and threshold. SI is joined when the chains are stitched.
set swapped 0
set others {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(L|SL)$} $master_name -> size vt]} {
    if {[[$inst getMaster] getType] eq "CORE" && [[$inst getMaster] isSequential]
        && ![string match ICG* $master_name]} {
      lappend others "[$inst getName] ($master_name)"
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "no scan twin SDFHx${size}_ASAP7_75t_$vt for [$inst getName]"
  }

  # the new cell takes the old one's name, place and nets
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $enable_net
  incr swapped
}

# flops without a scan twin would be left out of the chains
if {[llength $others] > 0} {
  error "flops without a scan twin: [lrange $others 0 10]"
}
puts "scan: $swapped flops swapped to SDFH"
