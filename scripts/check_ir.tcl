source [file join [file dirname [info script]] layout_common.tcl]

# a static estimate at the typical corner: 10% activity on the inputs, the register files at their Liberty power,
# fed over the supply pins on their highest layer, as sign-off feeds them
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
set supply 0.7

# A layer's part is how far the worst drop falls with that layer at a millionth of its resistance. Fed at the strap
# ends, M5 and M7 carry the supply along the straps side by side, so the parts overlap and do not add up to the drop.
# The vias, with the landing pads of M3 and M4 in the via stacks, have one part together.
source $platform_dir/setRC.tcl
set rc [dict create]
set handle [open $platform_dir/setRC.tcl]
foreach {match kind name value} [regexp -all -inline {set_layer_rc -(layer|via) (\S+) -resistance (\S+)} [read $handle]] {
    dict set rc $name $value
}
close $handle
if {[dict size $rc] < 13} {
    puts "FAIL only [dict size $rc] layer resistances in $platform_dir/setRC.tcl"
    exit 1
}

# one source square over each pin shape of the net's highest pin layer
proc feed_of {net level} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set top 0
    set boxes {}
    foreach bpin [[$block findBTerm $net] getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL"} continue
            lappend boxes [list [$layer getRoutingLevel] $box]
            set top [expr {max($top, [$layer getRoutingLevel])}]
        }
    }
    set file [file join $::env(REPORT_DIR) feed_$net.csv]
    set handle [open $file w]
    set count 0
    foreach entry $boxes {
        lassign $entry level_of box
        if {$level_of != $top} continue
        set size [expr {min([$box getDX], [$box getDY]) / double($units)}]
        puts $handle [format "%.4f,%.4f,%.4f,%.2f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}] $size $level]
        incr count
    }
    close $handle
    if {$count == 0} {
        puts "FAIL no pin shapes on $net"
        exit 1
    }
    puts [format "%-34s %-14s" "ir_${net}_feeds" $count]
    return $file
}

proc drop_of {net label} {
    global supply feeds
    set file [file join $::env(REPORT_DIR) ir_$net$label.csv]
    if {$label eq ""} {
        analyze_power_grid -net $net -voltage_file $file -vsrc [dict get $feeds $net] -enable_em \
            -em_outfile [file join $::env(REPORT_DIR) ir_${net}_current.csv]
    } else {
        analyze_power_grid -net $net -voltage_file $file -vsrc [dict get $feeds $net]
    }
    set handle [open $file]
    gets $handle
    set worst 0.0
    set count 0
    while {[gets $handle line] >= 0} {
        set voltage [lindex [split $line ,] end]
        set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
        set worst [expr {max($worst, $drop)}]
        incr count
    }
    close $handle
    if {$count == 0} {
        puts "FAIL no voltages for $net"
        exit 1
    }
    return $worst
}

proc set_scale {ideal} {
    global rc
    dict for {name value} $rc {
        set scale [expr {$name in $ideal ? 1e-6 : 1.0}]
        set kind [expr {[string match M* $name] ? "-layer" : "-via"}]
        set_layer_rc $kind $name -resistance [expr {$value * $scale}]
    }
}

set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
set feeds [dict create VDD [feed_of VDD $supply] VSS [feed_of VSS 0.0]]
puts [format "%-34s %-14s" ir_power_mw [format %.1f [expr {1000 * [lindex [sta::design_power [sta::cmd_corner]] 3]}]]]
foreach net {VDD VSS} {
    set_scale {}
    set total [drop_of $net ""]
    foreach {label ideal} {M1 M1 M2 M2 M5 M5 M6 M6 M7 M7 vias {V1 V2 V3 V4 V5 V6 M3 M4}} {
        set_scale $ideal
        set part [expr {$total - [drop_of $net _$label]}]
        puts [format "%-34s %-14s" "ir_${net}_${label}_mv" [format %.2f [expr {1000 * $part}]]]
    }
    # Sign-off's ir judges the drop at the workload's power. This estimate takes the inputs' activity of 10% and
    # the platform's layer resistances, and reads about three times as high, so it is reported and not judged.
    puts [format "%-34s %-14s %s" "ir_drop_${net}_pct_estimate" [format %.2f [expr {100.0 * $total / $supply}]] \
        "[format %.1f [expr {1000 * $total}]] mV"]
}

# every M7 strap fed at both die edges, where the chip's straps join it
set block [ord::get_db_block]
set die [$block getDieArea]
set m7 [[ord::get_db_tech] findLayer M7]
foreach net {VDD VSS} {
    set straps {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $m7 || [$box getDY] < [$box getDX]} continue
            lappend straps [list [$box xMin] [$box xMax]]
        }
    }
    set ends [dict create]
    foreach bpin [[$block findBTerm $net] getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box getTechLayer] ne $m7} continue
            if {[$box yMin] == [$die yMin]} { dict set ends [list [$box xMin] [$box xMax] south] 1 }
            if {[$box yMax] == [$die yMax]} { dict set ends [list [$box xMin] [$box xMax] north] 1 }
        }
    }
    set straps [lsort -unique $straps]
    set unfed 0
    foreach strap $straps {
        foreach side {south north} {
            if {![dict exists $ends [list {*}$strap $side]]} { incr unfed }
        }
    }
    judge ir_${net}_unfed_strap_ends $unfed [expr {[llength $straps] > 0 && $unfed == 0}] \
        "0 of [expr {2 * [llength $straps]}] ends"
}
finish check_ir
