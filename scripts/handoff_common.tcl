source [file join [file dirname [info script]] layout_common.tcl]

set corner_tags {slow SS typical TT fast FF}

# cell libraries of one corner; the register files have a typical view only, which serves every corner
proc read_libraries {corner args} {
    global platform_dir corner_tags
    set tag [dict get $corner_tags $corner]
    foreach vt {LVT SLVT RVT} {
        set files [lsort [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_{INVBUF,SIMPLE,AO,OA,SEQ}_${vt}_${tag}_nldm_2\[12\]*]]
        if {[llength $files] != 5} {
            puts "FAIL [llength $files] of 5 $vt libraries at $corner in $platform_dir"
            exit 1
        }
        foreach file $files {
            read_liberty {*}$args $file
        }
    }
    foreach macro {fakeregfile_128x64 fakeregfile_64x64} {
        set file $platform_dir/lib/NLDM/$macro.lib
        if {![file isfile $file]} {
            puts "FAIL no library $file"
            exit 1
        }
        read_liberty {*}$args $file
    }
}

proc need_file {path} {
    if {![file isfile $path]} {
        puts "FAIL no file $path"
        exit 1
    }
    return $path
}

proc read_text {path} {
    set handle [open [need_file $path]]
    set text [read $handle]
    close $handle
    return $text
}

# ports of the design's Verilog header, with their direction, bus bits expanded
proc netlist_ports {netlist} {
    set ports {}
    set handle [open [need_file $netlist]]
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);} $line -> direction high low name]} {
            if {$high eq ""} {
                dict set ports $name $direction
            } else {
                for {set bit $low} {$bit <= $high} {incr bit} {
                    dict set ports "$name\[$bit\]" $direction
                }
            }
        } elseif {[regexp {^\s*(wire|endmodule)\M} $line]} {
            break
        }
    }
    close $handle
    return $ports
}

# port groups by prefix, as the edges take them
proc port_groups {} {
    global pin_sides
    set groups {}
    foreach {pattern side} $pin_sides {
        if {[string match {*_\*} $pattern]} {
            lappend groups [string range $pattern 0 end-2]
        }
    }
    return $groups
}

# worst setup and hold slack through each data port, in ps; clock ports are left out
proc port_slacks {} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set slacks {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name in $clock_ports} continue
        dict set slacks $name [list [get_property $port slack_max] [get_property $port slack_min]]
    }
    return $slacks
}

proc is_timed {slack} {
    expr {[string is double -strict $slack] && abs($slack) < 1e20}
}

# worst slack of a group's ports of one direction, for setup (index 0) or hold (1); none if nothing is timed
proc group_worst {slacks ports group direction index} {
    set worst none
    dict for {name pair} $slacks {
        if {![string match ${group}_* $name] || [dict get $ports $name] ne $direction} continue
        set slack [lindex $pair $index]
        if {[is_timed $slack] && ($worst eq "none" || $slack < $worst)} {
            set worst $slack
        }
    }
    return $worst
}
