source [file join [file dirname [info script]] layout_common.tcl]

# The plan's 60% bounds the north band after placement, where its routability is decided; the routed layout's
# figure, with the clock tree, hold buffers and repair in, is printed beside it.
proc overlap {low high start stop} {
    expr {max(0, min($high, $stop) - max($low, $start))}
}

# utilization of each band of a layout: bands from the macro rows, queue macros in the north and residue macros in
# the south; capacity is the row area of the band, which leaves out macros and their keep-outs
proc band_figures {def} {
    set block [read_layout $def]
    set core [$block getCoreArea]
    set north [$core yMax]
    set south [$core yMin]
    set macros 0
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        switch [[$inst getMaster] getName] {
            fakeregfile_128x64 { set north [expr {min($north, [$box yMin])}]; incr macros }
            fakeregfile_64x64 { set south [expr {max($south, [$box yMax])}]; incr macros }
        }
    }
    if {$macros != 20 || $north <= $south} {
        judge macro_bands "$macros macros in [file tail $def]" 0 "16 queue and 4 residue macros"
        finish check_bands
    }
    set figures {}
    foreach {band low high} [list north $north [$core yMax] middle $south $north south [$core yMin] $south] {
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
        dict set figures $band [list $utilization [format %.1f [microns $block [expr {$high - $low}]]]]
    }
    return $figures
}

set placed [band_figures $::env(PLACED_DEF)]
set routed [band_figures $::env(ROUTED_DEF)]
foreach band {north middle south} {
    lassign [dict get $placed $band] utilization height
    set routed_text [format "routed %.2f" [lindex [dict get $routed $band] 0]]
    if {$band eq "north"} {
        judge "band_${band}_utilization_pct" [format %.2f $utilization] [expr {$utilization <= 60}] \
            "60 or less placed ($height um); $routed_text"
    } else {
        puts [format "%-34s %-14s %-28s" "band_${band}_utilization_pct" [format %.2f $utilization] \
            "placed ($height um); $routed_text"]
    }
}

finish check_bands
