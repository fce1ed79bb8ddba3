source [file join [file dirname [info script]] layout_common.tcl]

# a static estimate at the typical corner: 10% activity on the inputs, the register files at their Liberty power,
# fed at the M7 straps that are the block's supply pins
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

# A layer's share is the worst drop with only that layer resistive and every other layer and via at a millionth of
# its resistance. The vias, with the landing pads of M3 and M4 in the via stacks, have one share together.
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

proc drop_of {net} {
    global supply
    set file [file join $::env(REPORT_DIR) ir_$net.csv]
    analyze_power_grid -net $net -voltage_file $file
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

proc set_scale {kept} {
    global rc
    dict for {name value} $rc {
        set scale [expr {$kept eq "all" || $name in $kept ? 1.0 : 1e-6}]
        set kind [expr {[string match M* $name] ? "-layer" : "-via"}]
        set_layer_rc $kind $name -resistance [expr {$value * $scale}]
    }
}

set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
    set_scale all
    set total [drop_of $net]
    foreach {label kept} {M1 M1 M2 M2 M5 M5 M6 M6 M7 M7 vias {V1 V2 V3 V4 V5 V6 M3 M4}} {
        set_scale $kept
        set share [drop_of $net]
        puts [format "%-34s %-14s" "ir_${net}_${label}_mv" [format %.2f [expr {1000 * $share}]]]
    }
    set percent [expr {100.0 * $total / $supply}]
    judge ir_drop_${net}_pct [format %.2f $percent] [expr {$percent <= 3.0}] "3 or less ([format %.1f [expr {1000 * $total}]] mV)"
}
finish check_ir
