source [file join [file dirname [info script]] handoff_common.tcl]
set out $::env(HANDOFF_DIR)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set work [expr {[info exists ::env(HANDOFF_WORK)] ? $::env(HANDOFF_WORK) : "$out/checks"}]

# the block as handed over, at one corner
read_libraries $corner
read_verilog [need_file $out/msd.v]
link_design msd
set sdc [need_file $out/msd_$mode.sdc]
read_sdc $sdc
read_spef [need_file $out/msd.spef]

# clock arrival at each clock's reference register, early and late
set references {}
foreach line [split [read_text $sdc] \n] {
    if {[regexp {^set_(?:input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
        dict set references $clock $pin 1
    }
}
set latency {}
dict for {clock pins} $references {
    if {[dict size $pins] != 1} {
        puts "FAIL $clock has [dict size $pins] reference pins in $sdc"
        exit 1
    }
    set pin [lindex [dict keys $pins] 0]
    set report [with_output_to_variable text { report_arrival -digits 4 [get_pins $pin] }]
    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
        puts "FAIL no rising arrival of $clock at $pin"
        exit 1
    }
    dict set latency $clock [list $early $late]
    puts [format "latency %-6s %8.2f %8.2f ps early, late, at %s" $clock $early $late $pin]
}

# port slacks as signed off, then without the common-path credit, which a Liberty model can't carry
set signed [port_slacks]
set ::sta_crpr_enabled 0
set uncredited [port_slacks]

set handle [open $work/block_${mode}_$corner.figures w]
puts $handle [list latency $latency signed $signed uncredited $uncredited]
close $handle
puts "handoff: block port timing of $mode at $corner, [dict size $signed] ports"
