source [file join [file dirname [info script]] handoff_common.tcl]
set out $::env(HANDOFF_DIR)
set spef [expr {[info exists ::env(HANDOFF_SPEF)] ? $::env(HANDOFF_SPEF) : "$out/msd.spef"}]

read_libraries slow
read_verilog [need_file $out/msd.v]
link_design msd
read_spef [need_file $spef]

# a driver without parasitics passes only if its net has no load
set report [with_output_to_variable text { report_parasitic_annotation -report_unannotated }]
set counts [regexp -all -inline {Found (\d+) (unannotated|partially unannotated) drivers} $text]
if {[llength $counts] != 6} {
    puts "FAIL unread report_parasitic_annotation"
    exit 1
}
set partial [lindex $counts 4]
set unannotated {}
set unloaded 0
foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} { set pin [get_ports -quiet $name] }
    if {![llength $pin]} {
        puts "FAIL unread line of report_parasitic_annotation: $line"
        exit 1
    }
    set net [get_nets -quiet -of_objects $pin]
    set loads [expr {[llength $net] ? [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] : 0}]
    if {[llength $net] && [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} { incr loads }
    if {$loads} {
        lappend unannotated $name
    } else {
        incr unloaded
    }
}
judge spef_loaded_nets_unannotated [llength $unannotated] [expr {![llength $unannotated]}] "0"
foreach item [lrange $unannotated 0 9] { puts "  no parasitics: $item" }
judge spef_drivers_partly_annotated $partial [expr {$partial == 0}] "0"
puts [format "%-34s %-14s drivers of nets without a load" spef_unloaded_drivers $unloaded]
puts "note: ASAP7 has one set of extraction rules here, so one SPEF serves every corner"
finish check_handoff_spef
