source [file join [file dirname [info script]] handoff_common.tcl]
set netlist $::env(HANDOFF_NETLIST)
set label [file rootname [file tail $netlist]]

# Cell views come first, so that fillers, decaps and taps, which have no timing view, link by their layout view.
# Supply connections of the register files are left out, since their timing views have no supply pins.
read_lef [need_file $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
    read_lef [need_file $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64} {
    read_lef [need_file $platform_dir/lef/$macro.lef]
}
read_libraries slow
read_verilog [need_file $netlist]
link_design msd

# an instance without a timing view passes only if it has no signal pin
set block [ord::get_db_block]
set unresolved {}
set physical {}
set instances 0
foreach inst [$block getInsts] {
    incr instances
    set master [$inst getMaster]
    if {[sta::find_liberty_cell [$master getName]] ne "NULL" && [sta::find_liberty_cell [$master getName]] ne ""} continue
    set signals [lmap mterm [$master getMTerms] {
        expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : [$mterm getName]}
    }]
    if {[llength $signals]} {
        dict incr unresolved [$master getName]
    } else {
        dict incr physical [$master getName]
    }
}
set count [tcl::mathop::+ 0 {*}[dict values $unresolved]]
judge ${label}_unresolved_cells $count [expr {$count == 0}] "0 of $instances"
dict for {name number} $unresolved { puts "  no timing view: $name ($number)" }
puts [format "%-34s %-14s without a timing view, no signal pin" ${label}_physical_cells \
    [tcl::mathop::+ 0 {*}[dict values $physical]]]

# the copy for the chip's LVS carries the supplies as ports
if {[info exists ::env(HANDOFF_SUPPLIES)]} {
    set ports [netlist_ports $netlist]
    set missing [lmap supply $::env(HANDOFF_SUPPLIES) { expr {[dict exists $ports $supply] ? [continue] : $supply} }]
    judge ${label}_supply_ports_missing [llength $missing] [expr {![llength $missing]}] "0 of $::env(HANDOFF_SUPPLIES)"
}
finish check_handoff_netlist
