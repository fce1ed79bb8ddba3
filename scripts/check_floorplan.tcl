source [file join [file dirname [info script]] layout_common.tcl]

set placed_def $::env(PLACED_DEF)
set floorplan_def $::env(FLOORPLAN_DEF)
set flow_config [expr {[info exists ::env(FLOW_CONFIG)] ? $::env(FLOW_CONFIG) : "flow/config.mk"}]

# flow settings
if {![file isfile $flow_config]} {
    puts "FAIL no flow configuration at $flow_config"
    exit 1
}
set settings [dict create]
set handle [open $flow_config]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*(?:export\s+)?([A-Z0-9_]+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $handle

proc setting {name} {
    global settings
    expr {[dict exists $settings $name] ? [dict get $settings $name] : "unset"}
}

set top [setting MAX_ROUTING_LAYER]
judge flow_max_routing_layer $top [expr {$top eq "M7"}] "M7"
set bottom [setting MIN_ROUTING_LAYER]
judge flow_min_routing_layer $bottom [expr {$bottom eq "M2"}] "M2"
set utilization_setting [setting CORE_UTILIZATION]
if {$utilization_setting ne "unset"} {
    judge flow_core_utilization $utilization_setting [expr {abs($utilization_setting - 56) <= 1}] "56 +- 1"
}

# utilization at floorplan
set block [read_layout $floorplan_def]
set core [$block getCoreArea]
set core_area [expr {[microns $block [$core dx]] * [microns $block [$core dy]]}]
set logic_area 0.0
set physical_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns $block [$master getWidth]] * [microns $block [$master getHeight]]}]
    if {[is_physical $master]} {
        set physical_area [expr {$physical_area + $area}]
    } else {
        set logic_area [expr {$logic_area + $area}]
    }
}
set utilization [expr {100.0 * $logic_area / $core_area}]
judge floorplan_utilization_pct [format %.2f $utilization] [expr {abs($utilization - 56) <= 1}] "56 +- 1 (cells, macros)"
puts [format "%-34s %-14s" floorplan_utilization_taps_pct [format %.2f [expr {100.0 * ($logic_area + $physical_area) / $core_area}]]]

set block [read_layout $placed_def]
set die [$block getDieArea]
set core [$block getCoreArea]
set slice_width [expr {double([$core dx]) / 8}]
set dbu [$block getDbUnitsPerMicron]
puts [format "%-34s %-14s" core_um "[format %.1f [microns $block [$core dx]]] x [format %.1f [microns $block [$core dy]]]"]

# routing layers
set routing {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} { lappend routing [$layer getName] }
}
judge tech_top_routing_layer [lindex $routing end] [expr {[lindex $routing end] eq "M7"}] "M7"
set highest 0
set highest_name none
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set level [[$box getTechLayer] getRoutingLevel]
            if {$level > $highest} { set highest $level; set highest_name [[$box getTechLayer] getName] }
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $highest} {
                set highest [$layer getRoutingLevel]
                set highest_name [$layer getName]
            }
        }
    }
}
judge top_layer_in_layout $highest_name [expr {$highest <= 7}] "M7 or below"

# pin sides
proc pin_side {bterm} {
    global die
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set gaps [list N [expr {[$die yMax] - $y}] S [expr {$y - [$die yMin]}] \
                   E [expr {[$die xMax] - $x}] W [expr {$x - [$die xMin]}]]
    set side N
    set least inf
    foreach {name gap} $gaps {
        if {$gap < $least} { set least $gap; set side $name }
    }
    return [list $side $x]
}

set misplaced {}
set unruled {}
set placed_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set wanted ""
    foreach {pattern side} $pin_sides {
        if {[string match $pattern $name]} { set wanted $side; break }
    }
    if {$wanted eq ""} { lappend unruled $name; continue }
    lassign [pin_side $bterm] side x
    incr placed_pins
    if {$side ne $wanted} { lappend misplaced "$name:$side" }
    if {$name in {clk rst_n}} {
        set offset [expr {abs($x - ([$die xMin] + [$die xMax]) / 2.0) / [$die dx]}]
        judge "${name}_offset_from_middle_pct" [format %.1f [expr {100 * $offset}]] [expr {$offset <= 0.05}] "5 or less"
    }
}
judge pins_on_wrong_side [llength $misplaced] [expr {[llength $misplaced] == 0}] "0 of $placed_pins"
foreach item [lrange $misplaced 0 9] { puts "  wrong side: $item" }
judge pins_without_side_rule [llength $unruled] [expr {[llength $unruled] == 0}] "0"
foreach item [lrange $unruled 0 9] { puts "  no rule: $item" }

# each input module's pins over its slice, and each middle module's under its slice
set bit_groups {
    im_valid 2 im_ready 2 im_desc 96 mm_valid 2 mm_link_valid 2 mm_credit 2 mm_desc 96 mm_src 8 mm_copy 16
    mm_link 40 mm_rel_valid 1 mm_rel_ptr 20 mm_rel_class 8 mm_rel_src 4 mm_rel_om 3
}
set outside_slice {}
foreach bterm [$block getBTerms] {
    if {![regexp {^(\w+)\[(\d+)\]$} [$bterm getName] -> bus bit]} continue
    if {![dict exists $bit_groups $bus]} continue
    set wanted [expr {$bit / [dict get $bit_groups $bus]}]
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set slice [expr {int(floor(($x - [$core xMin]) / $slice_width))}]
    if {$slice != $wanted} { lappend outside_slice "[$bterm getName]:$slice" }
}
judge pins_outside_their_slice [llength $outside_slice] [expr {[llength $outside_slice] == 0}] "0"
foreach item [lrange $outside_slice 0 9] { puts "  outside slice: $item" }

# macros
set queue_macros {}
set residue_macros {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeregfile_128x64 { lappend queue_macros $inst }
        fakeregfile_64x64 { lappend residue_macros $inst }
    }
}
judge queue_macros [llength $queue_macros] [expr {[llength $queue_macros] == 16}] "16"
judge residue_macros [llength $residue_macros] [expr {[llength $residue_macros] == 4}] "4"

proc slice_of {x} {
    global core slice_width
    expr {min(7, max(0, int(($x - [$core xMin]) / $slice_width)))}
}

proc slice_centre {slice} {
    global core slice_width
    expr {[$core xMin] + ($slice + 0.5) * $slice_width}
}

# mean x of the signal pins, placed
proc pin_centre_x {inst} {
    set sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set box [$iterm getBBox]
        set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
        incr count
    }
    expr {$count ? $sum / $count : 0}
}

# queue macros: two a slice in the north band, pins towards the slice centre
set per_slice [lrepeat 8 0]
set wrong_band 0
set facing_away {}
foreach inst $queue_macros {
    set box [$inst getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set slice [slice_of $centre]
    lset per_slice $slice [expr {[lindex $per_slice $slice] + 1}]
    if {([$box yMin] + [$box yMax]) / 2.0 < ([$core yMin] + [$core yMax]) / 2.0} { incr wrong_band }
    set towards [expr {[slice_centre $slice] - $centre}]
    set pins [expr {[pin_centre_x $inst] - $centre}]
    if {$towards * $pins <= 0} { lappend facing_away "[$inst getName]:[$inst getOrient]" }
}
judge queue_macros_per_slice [join $per_slice ,] [expr {$per_slice eq {2 2 2 2 2 2 2 2}}] "2 in each of 8"
judge queue_macros_outside_north_band $wrong_band [expr {$wrong_band == 0}] "0"
judge queue_macros_facing_away [llength $facing_away] [expr {[llength $facing_away] == 0}] "0"
foreach item $facing_away { puts "  facing away: $item" }

# residue macros: flush with the south edge at the centres of slices 1, 3, 5 and 7, pins towards the MM pair
set residue_slices {}
set residue_faults {}
foreach inst $residue_macros {
    set box [$inst getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set slice [slice_of $centre]
    lappend residue_slices $slice
    set offset [microns $block [expr {abs($centre - [slice_centre $slice])}]]
    set gap [microns $block [expr {[$box yMin] - [$core yMin]}]]
    if {$offset > 5.0} { lappend residue_faults "[$inst getName]: [format %.1f $offset] um from the slice centre" }
    if {$gap > 2.0} { lappend residue_faults "[$inst getName]: [format %.1f $gap] um above the south edge" }
    set pair_centre [expr {[$core xMin] + ($slice / 2 * 2 + 1) * $slice_width}]
    set towards [expr {$pair_centre - $centre}]
    set pins [expr {[pin_centre_x $inst] - $centre}]
    if {$towards * $pins <= 0} { lappend residue_faults "[$inst getName]: pins face away ([$inst getOrient])" }
}
set residue_slices [lsort -integer $residue_slices]
judge residue_macro_slices [join $residue_slices ,] [expr {$residue_slices eq {1 3 5 7}}] "1,3,5,7"
judge residue_macro_faults [llength $residue_faults] [expr {[llength $residue_faults] == 0}] "0"
foreach item $residue_faults { puts "  $item" }

# keep-outs around macros: rows are cut back by the flow's halo, and no cell stands in the gap
set halo_x [setting MACRO_ROWS_HALO_X]
set halo_y [setting MACRO_ROWS_HALO_Y]
if {![string is double -strict $halo_x] || ![string is double -strict $halo_y]} {
    judge macro_keepout_setting "$halo_x $halo_y" 0 "MACRO_ROWS_HALO_X and _Y set"
    set halo_x 0
    set halo_y 0
} else {
    judge macro_keepout_setting_um "$halo_x $halo_y" [expr {$halo_x > 0 && $halo_y > 0}] "above 0 in x and y"
}
set pad_x [expr {round($halo_x * $dbu) - 1}]
set pad_y [expr {round($halo_y * $dbu) - 1}]
set zones {}
foreach macro [concat $queue_macros $residue_macros] {
    set area [$macro getBBox]
    lappend zones [list [expr {[$area xMin] - $pad_x}] [expr {[$area yMin] - $pad_y}] \
                        [expr {[$area xMax] + $pad_x}] [expr {[$area yMax] + $pad_y}]]
}
proc in_zone {box} {
    global zones
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    foreach zone $zones {
        lassign $zone zx0 zy0 zx1 zy1
        if {$x1 > $zx0 && $x0 < $zx1 && $y1 > $zy0 && $y0 < $zy1} { return 1 }
    }
    return 0
}
set rows_inside 0
foreach row [$block getRows] {
    if {[in_zone [$row getBBox]]} { incr rows_inside }
}
judge rows_inside_keepouts $rows_inside [expr {$rows_inside == 0}] "0"
set intruders 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_physical $master]} continue
    if {[in_zone [$inst getBBox]]} { incr intruders }
}
judge cells_inside_keepouts $intruders [expr {$intruders == 0}] "0"

# scan chains
proc is_scan_flop {master} { expr {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"} }
proc is_flop {master} { regexp {^(DFF|SDF|DHL|DLH|ASYNC_DFF)} [$master getName] }
proc is_through {master} { regexp {^(BUF|INV|HB[0-9]|CKINV|DLL)} [$master getName] }

proc data_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} { return $iterm }
    }
    return NULL
}

proc outputs {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
    }
    return $nets
}

# scan inputs and output ports reached from a net through buffers, inverters and lock-up latches
proc scan_successors {net} {
    set found {}
    set pending [list $net]
    set seen {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            if {[is_scan_flop $master] && $pin eq "SI"} {
                lappend found $inst
            } elseif {[is_through $master] && $pin ne "CLK"} {
                lappend pending {*}[outputs $inst]
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match "scan_out*" [$bterm getName]]} { lappend found $bterm }
        }
    }
    return $found
}

# the source of a net through buffers, inverters and clock gates
proc source_of {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm; break }
        }
        if {$driver eq "NULL"} { return {none {}} }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[string match "ICG*" [$master getName]]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[is_through $master] && ![string match "DLL*" [$master getName]]} {
            set net [[data_input $inst] getNet]
        } else {
            return [list inst $inst]
        }
    }
    return {none {}}
}

set domains [dict create]
proc domain_of {inst} {
    global domains
    if {![dict exists $domains $inst]} {
        set clock [$inst findITerm CLK]
        set root {none {}}
        if {$clock ne "NULL" && [$clock getNet] ne "NULL"} { set root [source_of [$clock getNet]] }
        dict set domains $inst [expr {[lindex $root 0] eq "port" ? [lindex $root 1] : "unknown"}]
    }
    dict get $domains $inst
}

# registers and ports that reach a pin through at most four gates
proc cone_sources {iterm} {
    set found {}
    set pending [list [list [$iterm getNet] 0]]
    while {[llength $pending]} {
        lassign [lindex $pending 0] net depth
        set pending [lrange $pending 1 end]
        if {$net eq "NULL"} continue
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { lappend found "port:[$bterm getName]" }
        }
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            set inst [$driver getInst]
            set master [$inst getMaster]
            if {[is_flop $master] || [$master isBlock]} {
                lappend found $inst
            } elseif {$depth < 4} {
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal]} { lappend pending [list [$input getNet] [expr {$depth + 1}]] }
                }
            }
        }
    }
    lsort -unique $found
}

# register inputs and ports that a register reaches through at most four gates, scan inputs aside
proc cone_sinks {inst} {
    set found {}
    set pending [lmap net [outputs $inst] { list $net 0 }]
    while {[llength $pending]} {
        lassign [lindex $pending 0] net depth
        set pending [lrange $pending 1 end]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend found "port:[$bterm getName]" }
        }
        foreach load [$net getITerms] {
            if {![$load isInputSignal] || [[$load getMTerm] getName] eq "SI"} continue
            set master [[$load getInst] getMaster]
            if {[is_flop $master] || [$master isBlock]} {
                lappend found $load
            } elseif {$depth < 4} {
                foreach net [outputs [$load getInst]] { lappend pending [list $net [expr {$depth + 1}]] }
            } else {
                lappend found $load
            }
        }
    }
    return $found
}

# A synchronizer's first stage takes a signal of another clock or a raw reset, and feeds one register of its own
# clock, whose input comes from the first stage and at most a reset register besides.
proc is_first_stage {inst} {
    set data [$inst findITerm D]
    if {$data eq "NULL"} { return 0 }
    set foreign 0
    foreach source [cone_sources $data] {
        if {$source in {port:rst_n port:presetn}} { set foreign 1 }
        if {![string match "port:*" $source] && [is_flop [$source getMaster]]
            && [domain_of $source] ne [domain_of $inst]} { set foreign 1 }
    }
    if {!$foreign} { return 0 }
    set sinks [cone_sinks $inst]
    if {[llength $sinks] != 1 || [string match "port:*" [lindex $sinks 0]]} { return 0 }
    set next [[lindex $sinks 0] getInst]
    if {[[[lindex $sinks 0] getMTerm] getName] ne "D" || [domain_of $next] ne [domain_of $inst]} { return 0 }
    set others [lsearch -all -inline -not -exact [cone_sources [lindex $sinks 0]] $inst]
    expr {[llength $others] <= 1}
}

set chained [dict create]
set chain_faults {}
set lengths {}
for {set k 0} {$k < 17} {incr k} {
    set port [$block findBTerm "scan_in\[$k\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} { lappend chain_faults "chain $k: no scan_in\[$k\]"; continue }
    set next [scan_successors [$port getNet]]
    set length 0
    set last NULL
    set chain_domains {}
    while {1} {
        if {[llength $next] != 1} {
            lappend chain_faults "chain $k: [llength $next] successors after $length flops"
            break
        }
        set step [lindex $next 0]
        if {[string match "*dbBTerm*" $step]} {
            if {[$step getName] ne "scan_out\[$k\]"} { lappend chain_faults "chain $k: ends on [$step getName]" }
            if {$last ne "NULL" && [is_first_stage $last]} {
                lappend chain_faults "chain $k: ends on synchronizer first stage [$last getName]"
            }
            break
        }
        if {[dict exists $chained $step]} { lappend chain_faults "chain $k: [$step getName] is on two chains"; break }
        dict set chained $step $k
        incr length
        set last $step
        set domain [domain_of $step]
        if {$domain ni $chain_domains} { lappend chain_domains $domain }
        set next {}
        foreach net [outputs $step] { lappend next {*}[scan_successors $net] }
    }
    if {[llength $chain_domains] > 1} { lappend chain_faults "chain $k: mixes clocks [join $chain_domains ,]" }
    lappend lengths $length
    puts [format "  chain %2d: %5d flops on %s" $k $length [join $chain_domains ,]]
}
set unchained 0
foreach inst [$block getInsts] {
    if {[is_flop [$inst getMaster]] && ![dict exists $chained $inst]} { incr unchained }
}
judge scan_chains "[llength $lengths] of 17" [expr {[llength $chain_faults] == 0}] "17, scan_in\[k\] to scan_out\[k\]"
foreach item [lrange $chain_faults 0 19] { puts "  $item" }
if {[llength $lengths]} {
    judge scan_chain_length "[tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]" 1 "flops a chain"
}
judge flops_outside_chains $unchained [expr {$unchained == 0}] "0"

finish check_floorplan
