# Sign-off and check_ir.tcl feed the M7 straps along their whole length. Here each strap is fed at FEED_POINTS
# points spread from end to end (two: at the die edges alone), with check_ir.tcl's power estimate.
source [file join [file dirname [info script]] layout_common.tcl]

foreach vt {LVT SLVT RVT} {
    foreach file [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_{INVBUF,SIMPLE,AO,OA,SEQ}_${vt}_TT_nldm_2\[12\]*]] {
        read_liberty $file
    }
}
read_liberty $platform_dir/lib/NLDM/fakeregfile_128x64.lib
read_liberty $platform_dir/lib/NLDM/fakeregfile_64x64.lib
if {![file isfile $::env(ROUTED_DB)] || ![file isfile $::env(ROUTED_SPEF)]} {
    puts "FAIL no routed database or SPEF"
    exit 1
}
read_db $::env(ROUTED_DB)
set ::clock_tree_built 1
source $::env(CLOCKED_SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(ROUTED_SPEF)
set_power_activity -input -activity 0.1
source $platform_dir/setRC.tcl
set supply 0.7
set block [ord::get_db_block]

# vertical M7 extent of each strap of a net, keyed by its centre x in database units
proc straps {net} {
    global block
    set found {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            if {[dict exists $found $x]} {
                lassign [dict get $found $x] low high
                dict set found $x [list [expr {min($low, [$box yMin])}] [expr {max($high, [$box yMax])}]]
            } else {
                dict set found $x [list [$box yMin] [$box yMax]]
            }
        }
    }
    return $found
}

set points [expr {[info exists ::env(FEED_POINTS)] ? $::env(FEED_POINTS) : "2 3 5"}]
set units [$block getDbUnitsPerMicron]
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
    set extents [straps $net]
    if {[dict size $extents] == 0} {
        puts "FAIL no M7 straps on $net"
        exit 1
    }
    set level [expr {$net eq "VDD" ? $supply : 0.0}]
    foreach count $points {
        # feed squares of 0.5 um, kept 0.3 um inside the strap's ends
        set sources [file join $::env(REPORT_DIR) feed_${net}_$count.csv]
        set handle [open $sources w]
        set pitch 0.0
        dict for {x extent} $extents {
            lassign $extent low high
            set low [expr {$low / double($units) + 0.3}]
            set high [expr {$high / double($units) - 0.3}]
            set pitch [expr {max($pitch, ($high - $low) / ($count - 1))}]
            for {set point 0} {$point < $count} {incr point} {
                set y [expr {$low + ($high - $low) * $point / ($count - 1)}]
                puts $handle [format "%.3f,%.3f,0.5,%.2f" [expr {$x / double($units)}] $y $level]
            }
        }
        close $handle

        set file [file join $::env(REPORT_DIR) feed_${net}_${count}_voltage.csv]
        analyze_power_grid -net $net -voltage_file $file -vsrc $sources
        set handle [open $file]
        gets $handle
        set worst 0.0
        set nodes 0
        while {[gets $handle line] >= 0} {
            set voltage [lindex [split $line ,] end]
            set worst [expr {max($worst, $net eq "VDD" ? $supply - $voltage : $voltage)}]
            incr nodes
        }
        close $handle
        if {$nodes == 0} {
            puts "FAIL no voltages for $net"
            exit 1
        }
        puts [format "%-34s %-14s %s" ir_feed_${net}_${count}_points_pct [format %.2f [expr {100 * $worst / $supply}]] \
            [format "%d straps, feeds %.1f um apart, %.1f mV" [dict size $extents] $pitch [expr {1000 * $worst}]]]
    }
}
