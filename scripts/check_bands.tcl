source [file join [file dirname [info script]] layout_common.tcl]

set block [read_layout $::env(ROUTED_DEF)]
set core [$block getCoreArea]

# bands from the macro rows: queue macros in the north, residue macros in the south
set north [$core yMax]
set south [$core yMin]
set macros {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    switch [[$inst getMaster] getName] {
        fakeregfile_128x64 { set north [expr {min($north, [$box yMin])}]; lappend macros $inst }
        fakeregfile_64x64 { set south [expr {max($south, [$box yMax])}]; lappend macros $inst }
    }
}
if {[llength $macros] != 20 || $north <= $south} {
    judge macro_bands "[llength $macros] macros" 0 "16 queue and 4 residue macros"
    finish check_bands
}
set bands [list north $north [$core yMax] middle $south $north south [$core yMin] $south]

proc overlap {low high start stop} {
    expr {max(0, min($high, $stop) - max($low, $start))}
}

# capacity is the row area of the band, which leaves out macros and their keep-outs
foreach {band low high} $bands {
    set free 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set free [expr {$free + double([$box xMax] - [$box xMin]) * [overlap $low $high [$box yMin] [$box yMax]]}]
    }
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [is_physical $master]} continue
        set box [$inst getBBox]
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$centre >= $low && $centre < $high} {
            set used [expr {$used + double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
        }
    }
    set utilization [expr {$free > 0 ? 100.0 * $used / $free : 100.0}]
    set height [format %.1f [microns $block [expr {$high - $low}]]]
    if {$band eq "north"} {
        judge "band_${band}_utilization_pct" [format %.2f $utilization] [expr {$utilization <= 60}] "60 or less ($height um)"
    } else {
        puts [format "%-34s %-14s %-28s" "band_${band}_utilization_pct" [format %.2f $utilization] "($height um)"]
    }
}

finish check_bands
