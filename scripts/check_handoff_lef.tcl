source [file join [file dirname [info script]] handoff_common.tcl]
set out $::env(HANDOFF_DIR)
set lef [expr {[info exists ::env(HANDOFF_LEF)] ? $::env(HANDOFF_LEF) : "$out/msd.lef"}]
set technology [need_file $out/technology/lef/asap7_tech_1x_201209.lef]

# layers are read from the text first, since the router would stop at a layer that the technology lacks
set known {}
foreach {match name} [regexp -all -inline -line {^LAYER (\S+)\s*$} [read_text $technology]] {
    lappend known $name
}
set unknown {}
foreach {match name} [regexp -all -inline -line {^\s*LAYER (\S+) ;} [read_text $lef]] {
    if {$name ni $known && $name ni $unknown} { lappend unknown $name }
}
judge lef_layers_outside_technology [llength $unknown] [expr {![llength $unknown]}] "0 (top [lindex $known end])"
if {[llength $unknown]} {
    puts "  not in the seven-metal technology: [join $unknown {, }]"
    finish check_handoff_lef
}

read_lef -tech $technology
read_lef -library $lef
set master [[ord::get_db] findMaster msd]
if {$master eq "NULL"} {
    puts "FAIL no macro msd in $lef"
    exit 1
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set top_level [[[ord::get_db_tech] findLayer M7] getRoutingLevel]

# the die of the routed layout
set handle [open [need_file $::env(ROUTED_DEF)]]
set die ""
for {set count 0} {$count < 200 && [gets $handle line] >= 0} {incr count} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_dbu]} continue
    if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
        set die [list [expr {double($x1 - $x0) / $def_dbu}] [expr {double($y1 - $y0) / $def_dbu}]]
        break
    }
}
close $handle
if {$die eq ""} {
    puts "FAIL no DIEAREA in $::env(ROUTED_DEF)"
    exit 1
}
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
set size_gap [expr {max(abs($width - [lindex $die 0]), abs($height - [lindex $die 1]))}]
judge lef_size_um "$width x $height" [expr {$size_gap < 0.001}] "die [join $die { x }]"

# every port a pin, on its edge of the plan
set ports [netlist_ports $out/msd.v]
set pins {}
set off_edge {}
set highest 0
set highest_name none
set counts {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    dict set pins $name 1
    set wanted ""
    foreach {pattern side} $pin_sides {
        if {[string match $pattern $name]} { set wanted $side; break }
    }
    set edges {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if {[$layer getRoutingLevel] > $highest} {
                set highest [$layer getRoutingLevel]
                set highest_name [$layer getName]
            }
            if {[$box yMax] == [$master getHeight]} { lappend edges N }
            if {[$box yMin] == 0} { lappend edges S }
            if {[$box xMax] == [$master getWidth]} { lappend edges E }
            if {[$box xMin] == 0} { lappend edges W }
            dict incr counts "[lindex [lsort -unique $edges] 0] [$layer getName]"
        }
    }
    if {$wanted eq "" || $wanted ni $edges} {
        lappend off_edge "$name:[expr {[llength $edges] ? [join [lsort -unique $edges] {}] : {inside}}]"
    }
}
foreach key [lsort [dict keys $counts]] {
    puts [format "  pin shapes %-12s %d" $key [dict get $counts $key]]
}
judge lef_pins_off_their_edge [llength $off_edge] [expr {![llength $off_edge]}] "0 of [dict size $pins]"
foreach item [lrange $off_edge 0 9] { puts "  off its edge: $item" }
set missing [lmap name [dict keys $ports] { expr {[dict exists $pins $name] ? [continue] : $name} }]
judge lef_ports_without_pin [llength $missing] [expr {![llength $missing]}] "0 of [dict size $ports]"
foreach item [lrange $missing 0 9] { puts "  no pin: $item" }
set extra [lmap name [dict keys $pins] { expr {[dict exists $ports $name] ? [continue] : $name} }]
judge lef_pins_without_port [llength $extra] [expr {![llength $extra]}] "0"
foreach item [lrange $extra 0 9] { puts "  no port: $item" }

# supply pins where the chip grid lands, and obstructions over the whole stack
set supplies {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    set straps 0
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if {[$layer getRoutingLevel] > $highest} {
                set highest [$layer getRoutingLevel]
                set highest_name [$layer getName]
            }
            if {[$layer getName] eq "M7"} { incr straps }
        }
    }
    dict set supplies [$mterm getName] $straps
}
foreach supply {VDD VSS} {
    set straps [expr {[dict exists $supplies $supply] ? [dict get $supplies $supply] : 0}]
    judge lef_${supply}_pins_on_M7 $straps [expr {$straps > 0}] "at least 1"
}
set blocked {}
foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL"} continue
    if {[$layer getRoutingLevel] > $highest} {
        set highest [$layer getRoutingLevel]
        set highest_name [$layer getName]
    }
    if {[$layer getType] eq "ROUTING"} { dict set blocked [$layer getName] 1 }
}
set open_layers [lmap layer {M1 M2 M3 M4 M5 M6 M7} { expr {[dict exists $blocked $layer] ? [continue] : $layer} }]
judge lef_routing_layers_unobstructed [llength $open_layers] [expr {![llength $open_layers]}] "0 of M1 to M7"
foreach item $open_layers { puts "  no obstruction on $item" }
judge lef_top_layer $highest_name [expr {$highest <= $top_level}] "M7 or below"
finish check_handoff_lef
