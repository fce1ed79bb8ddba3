source [file join [file dirname [info script]] handoff_common.tcl]
set out $::env(HANDOFF_DIR)
set mode $::env(HANDOFF_MODE)
set sdc [expr {[info exists ::env(HANDOFF_SDC)] ? $::env(HANDOFF_SDC) : "$out/msd_$mode.sdc"}]
set text [read_text $sdc]

# nothing of this machine, and no branch of the flow's own
set home [expr {[info exists ::env(HOME)] ? $::env(HOME) : "/root"}]
set patterns [list /opt/ /work/ /var/ $home/ build/ {(^|[\s\[;\{])if[\s\{]} {info\s+exists} {::env} {(^|\s)source\s}]
set found {}
foreach line [split $text \n] {
    foreach pattern $patterns {
        if {[regexp -- $pattern $line]} {
            lappend found [string range $line 0 99]
            break
        }
    }
}
judge ${mode}_sdc_paths_and_branches [llength $found] [expr {![llength $found]}] "0"
foreach line [lrange $found 0 4] { puts "  $line" }

# a fresh session on the handed-over netlist and parasitics
define_corners slow typical fast
foreach corner {slow typical fast} {
    read_libraries $corner -corner $corner
}
read_verilog [need_file $out/msd.v]
link_design msd
read_sdc $sdc
read_spef [need_file $out/msd.spef]

# An endpoint that check_setup lists passes only if a bound times it, as set_max_delay does for the reset
# synchronizers. An input port that drives nothing has no path to constrain.
set report [with_output_to_variable lines { check_setup -verbose }]
set unconstrained {}
set excused {}
set heading ""
foreach line [split $lines \n] {
    if {[regexp {^Warning: There (?:is|are) \d+ (.*)\.$} $line -> heading]} continue
    set name [string trim $line]
    if {$name eq ""} continue
    if {$heading eq ""} {
        puts "FAIL unread line of check_setup: $line"
        exit 1
    }
    set pin [get_pins -quiet $name]
    set port [get_ports -quiet $name]
    set object [expr {[llength $pin] ? $pin : $port}]
    set bounded 0
    if {[llength $object]} {
        if {[string match "*missing set_input_delay*" $heading]} {
            set bounded [llength [find_timing_paths -from $object -path_delay max]]
        } elseif {[string match "*unconstrained endpoint*" $heading]} {
            set bounded [llength [find_timing_paths -to $object -path_delay max]]
            if {[llength $port] && [get_property $port direction] eq "input"} {
                set bounded [expr {![llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]]}]
            }
        }
    }
    if {$bounded} {
        lappend excused "$heading: $name"
    } else {
        lappend unconstrained "$heading: $name"
    }
}
judge ${mode}_sdc_check_setup [llength $unconstrained] [expr {![llength $unconstrained]}] "0"
foreach item [lrange $unconstrained 0 9] { puts "  $item" }
foreach item $excused { puts "  bounded or unread, $item" }

# worst slacks against those of the project's own constraints in the session that wrote the file
set own [read_text $out/checks/sdc_$mode.figures]
foreach entry [split [string trim $own] \n] {
    lassign $entry corner setup hold
    foreach check {setup hold} side {max min} expected [list $setup $hold] {
        set slack [sta::worst_slack -$side -corner $corner]
        set gap [expr {$slack - $expected}]
        judge ${mode}_sdc_${corner}_$check [format %.2f $slack] [expr {abs($gap) <= 1.0}] \
            [format "own constraints %.2f +- 1" $expected]
    }
}
finish check_handoff_sdc
