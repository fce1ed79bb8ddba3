# the routed database with the enable of one clock-gate copy moved to the enable of another gate, for the self-test
# of the equivalence netlist's merge of gate copies, which must refuse it
read_db $::env(ROUTED_DB)
set block [ord::get_db_block]
set copy ""
foreach inst [$block getInsts] {
  if {[regexp {^ICGx} [[$inst getMaster] getName]] && [regexp {_copy[0-9]+$} [$inst getName]]} {
    set copy $inst
    break
  }
}
if {$copy eq ""} {
  error "no clock-gate copy found"
}
set original [$block findInst [regsub {_copy[0-9]+$} [$copy getName] {}]]
set own [list [[$original findITerm ENA] getNet] [[$copy findITerm ENA] getNet]]
set other ""
foreach inst [$block getInsts] {
  if {[regexp {^ICGx} [[$inst getMaster] getName]] && [[$inst findITerm ENA] getNet] ni $own} {
    set other $inst
    break
  }
}
if {$other eq ""} {
  error "no gate with another enable found"
}
set target [[$other findITerm ENA] getNet]
set pin [$copy findITerm ENA]
$pin disconnect
$pin connect $target
puts "enable of [$copy getName] moved to [$target getName], the enable of [$other getName]"
write_db $::env(BAD_DB)
