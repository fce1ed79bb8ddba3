source [file join [file dirname [info script]] layout_common.tcl]

set block [read_layout $::env(ROUTED_DEF)]
set core [$block getCoreArea]
set limits {M5 15 M6 15 M7 30}

foreach {name limit} $limits {
    set layer [[ord::get_db_tech] findLayer $name]
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} {
        judge "strap_share_${name}_pct" none 0 "$limit or less"
        continue
    }
    # a vertical layer's tracks stand at x positions and run along y
    if {[$layer getDirection] eq "VERTICAL"} {
        set tracks [lsort -integer -unique [$grid getGridX]]
        set low [$core yMin]
        set high [$core yMax]
    } else {
        set tracks [lsort -integer -unique [$grid getGridY]]
        set low [$core xMin]
        set high [$core xMax]
    }
    # a track is lost where a minimum-width wire on it would break spacing to the strap
    set reach [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
    set spans [dict create]
    set straps 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $layer} continue
                incr straps
                if {[$layer getDirection] eq "VERTICAL"} {
                    set across [list [$box xMin] [$box xMax]]
                    set along [list [expr {max($low, [$box yMin])}] [expr {min($high, [$box yMax])}]]
                } else {
                    set across [list [$box yMin] [$box yMax]]
                    set along [list [expr {max($low, [$box xMin])}] [expr {min($high, [$box xMax])}]]
                }
                if {[lindex $along 1] <= [lindex $along 0]} continue
                set first [expr {[lsearch -integer -sorted -bisect $tracks [expr {[lindex $across 0] - $reach}]] + 1}]
                set last [lsearch -integer -sorted -bisect $tracks [expr {[lindex $across 1] + $reach - 1}]]
                for {set index $first} {$index <= $last} {incr index} {
                    dict lappend spans $index $along
                }
            }
        }
    }
    set lost 0
    dict for {index intervals} $spans {
        set end -inf
        foreach interval [lsort -integer -index 0 $intervals] {
            lassign $interval start stop
            if {$start > $end} {
                set lost [expr {$lost + $stop - $start}]
                set end $stop
            } elseif {$stop > $end} {
                set lost [expr {$lost + $stop - $end}]
                set end $stop
            }
        }
    }
    set total [expr {double([llength $tracks]) * ($high - $low)}]
    set share [expr {$total > 0 ? 100.0 * $lost / $total : 100.0}]
    puts [format "%-34s %-14s" "straps_$name" $straps]
    judge "strap_share_${name}_pct" [format %.2f $share] [expr {$straps > 0 && $share <= $limit}] "$limit or less, straps present"
}

finish check_straps
