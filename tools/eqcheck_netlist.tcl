read_db $::env(DATABASE)

# taps and other cells without signal pins have no Liberty view
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {SIGNAL CLOCK}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST)

# The scan outputs are tied low in the RTL and driven by the chains here, so the compared copy goes without them.
set block [ord::get_db_block]
set removed 0
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
    incr removed
  }
}
if {$removed == 0} {
  error "no scan_out port in [$block getName]"
}
puts "scan outputs removed from the compared copy: $removed"
write_verilog -remove_cells $physical $::env(COMPARED_NETLIST)
