source [file join [file dirname [info script]] layout_common.tcl]

set block [read_layout $::env(ROUTED_DEF)]
set counts [dict create R 0 L 0 SL 0 other 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_physical $master]} continue
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
        dict incr counts $flavour
    } else {
        dict incr counts other
    }
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
dict for {flavour count} $counts {
    puts [format "%-34s %-14s" "cells_$flavour" $count]
}
set share [expr {$cells ? 100.0 * [dict get $counts SL] / $cells : 100.0}]
judge slvt_share_pct [format %.2f $share] [expr {$cells > 0 && $share <= 28}] "28 or less of $cells cells"

finish check_vt
