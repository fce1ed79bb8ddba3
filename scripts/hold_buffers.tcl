# Hold buffers of a layout by the class of the path they delay, and by band. A hold buffer is a cell named hold<N>;
# each is followed downstream through buffers and inverters to the pins it delays, and upstream to the pin that
# drives its chain. Classes: scan (it delays a scan flop's SI), macro (a register file's input pin), input port (its
# chain starts at an input port), output port, and internal (register or logic to register). Usage:
# LAYOUT_DEF=final.def openroad -exit scripts/hold_buffers.tcl
source [file join [file dirname [info script]] layout_common.tcl]

set block [read_layout $::env(LAYOUT_DEF)]
set core [$block getCoreArea]

proc is_repeater {inst} {
    regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

# the pins that a net feeds, through buffers and inverters, and the ports on the way
proc sinks {net} {
    set found {}
    set todo [list $net]
    set seen {}
    while {[llength $todo] > 0} {
        set net [lindex $todo 0]
        set todo [lrange $todo 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName]] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_repeater $inst]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend todo [$out getNet] }
                }
            } else {
                lappend found [list [[$inst getMaster] getName] [[$iterm getMTerm] getName] [$inst getName]]
            }
        }
    }
    return $found
}

proc is_register {inst} {
    regexp {^(DFF|SDF|DHL|DLL|ICG|fakeregfile)} [[$inst getMaster] getName]
}

# the input port in a net's fan-in cone, through combinational cells up to four deep, or the kind of cell that
# drives it: an input port found there makes the buffer one of an input port's path
proc source_of {net} {
    set todo [list [list $net 0]]
    set seen {}
    set first ""
    while {[llength $todo] > 0} {
        lassign [lindex $todo 0] net depth
        set todo [lrange $todo 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT" && [$bterm getName] ni {clk pclk rst_n presetn}} {
                return [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {$first eq "" && ![is_repeater $inst]} { set first [list [[$inst getMaster] getName] [$inst getName]] }
            if {[is_register $inst] || $depth >= 4} continue
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend todo [list [$input getNet] [expr {[is_repeater $inst] ? $depth : $depth + 1}]]
                }
            }
        }
    }
    if {$first eq ""} { return [list none ""] }
    return $first
}

set classes {scan macro {input port} {output port} internal}
foreach class $classes { set count($class) 0; set area($class) 0.0; set north($class) 0 }
set port_groups {}
set total 0
set north_edge [expr {[$core yMax] - ([$core yMax] - [$core yMin]) * 0.0}]
# the north band starts at the lowest queue macro
set north_low [$core yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
        set north_low [expr {min($north_low, [[$inst getBBox] yMin])}]
    }
}
set masters {}
foreach inst [$block getInsts] {
    if {![regexp {^hold[0-9]+$} [$inst getName]]} continue
    incr total
    set out ""
    set in ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { set out [$iterm getNet] }
        if {[$iterm isInputSignal]} { set in [$iterm getNet] }
    }
    if {$out eq "" || $out eq "NULL" || $in eq "" || $in eq "NULL"} {
        puts "FAIL hold buffer [$inst getName] is not connected"
        exit 1
    }
    set pins [sinks $out]
    set origin [source_of $in]
    set class internal
    if {[lindex $origin 0] eq "port"} {
        set class {input port}
        regexp {^([a-z]+_[a-z]+)} [lindex $origin 1] -> group
        dict incr port_groups $group
    } elseif {[llength [lsearch -all -index 0 $pins port]] > 0} {
        set class {output port}
    } elseif {[llength [lsearch -all -index 1 $pins SI]] > 0 && [llength [lsearch -all -index 1 $pins SI]] == [llength $pins]} {
        set class scan
    } elseif {[llength [lsearch -all -glob -index 0 $pins fakeregfile*]] > 0} {
        set class macro
    }
    incr count($class)
    set box [$inst getBBox]
    set area($class) [expr {$area($class) + [microns $block [expr {[$box xMax] - [$box xMin]}]] \
        * [microns $block [expr {[$box yMax] - [$box yMin]}]]}]
    if {([$box yMin] + [$box yMax]) / 2 >= $north_low} { incr north($class) }
    dict incr masters [[$inst getMaster] getName]
}
if {$total == 0} {
    puts "FAIL no hold buffers (cells named hold<N>) in $::env(LAYOUT_DEF)"
    exit 1
}
puts [format "%-14s %8s %10s %14s" class buffers "area um2" "in north band"]
foreach class $classes {
    puts [format "%-14s %8d %10.1f %14d" $class $count($class) $area($class) $north($class)]
}
puts [format "%-14s %8d" total $total]
puts "input port groups: $port_groups"
puts "masters: $masters"
