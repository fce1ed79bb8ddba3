source [file join [file dirname [info script]] handoff_common.tcl]
set out $::env(HANDOFF_DIR)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set model [expr {[info exists ::env(HANDOFF_MODEL)] ? $::env(HANDOFF_MODEL) : "$out/msd_${mode}_$corner.lib"}]
set tolerance 5.0
set work [expr {[info exists ::env(HANDOFF_WORK)] ? $::env(HANDOFF_WORK) : "$out/checks"}]
set block [read_text $work/block_${mode}_$corner.figures]

# a top with one instance of the model, every port wired to a top port of the same name
read_libraries $corner
read_liberty [need_file $model]
set ports [netlist_ports $out/msd.v]
set buses {}
set bits {}
dict for {name direction} $ports {
    if {![regexp {^(\S+)\[(\d+)\]$} $name -> bus bit]} {
        set bus $name
    } else {
        dict lappend bits $bus $bit
    }
    dict set buses $bus $direction
}
set top $work/top_${mode}_$corner.v
set handle [open $top w]
puts $handle "module msd_model_top ([join [dict keys $buses] {, }]);"
dict for {bus direction} $buses {
    set range ""
    if {[dict exists $bits $bus]} {
        set range "\[[tcl::mathfunc::max {*}[dict get $bits $bus]]:[tcl::mathfunc::min {*}[dict get $bits $bus]]\] "
    }
    puts $handle "  $direction $range$bus;"
}
puts $handle "  msd u_msd ([join [lmap bus [dict keys $buses] { format ".%s(%s)" $bus $bus }] {, }]);"
puts $handle "endmodule"
close $handle
read_verilog $top
link_design msd_model_top

# The block's port budgets, less what names its inside. The model's clock port stands for the block's registers, so
# each delay moves by the reference register's clock arrival in the block: late where the reference launches a setup
# path or captures a hold check, early otherwise.
set latency [dict get $block latency]
dict for {clock pair} $latency {
    puts [format "latency %-6s %8.2f %8.2f ps early, late, at the block's reference register" $clock {*}$pair]
}
set budgets $work/top_${mode}_$corner.sdc
set handle [open $budgets w]
set dropped 0
foreach line [split [string map [list "\\\n" " "] [read_text $out/msd_$mode.sdc]] \n] {
    if {[regexp {^(set_(?:input|output)_delay) (\S+) -clock \[get_clocks \{(\S+)\}\] (-min|-max) (.*)-reference_pin \[get_pins \{[^\}]+\}\] (.*)$} \
            $line -> command delay clock side options rest]} {
        lassign [dict get $latency $clock] early late
        set arrival [expr {($command eq "set_input_delay") == ($side eq "-max") ? $late : $early}]
        set delay [expr {$command eq "set_input_delay" ? $delay + $arrival : $delay - $arrival}]
        puts $handle "$command $delay -clock \[get_clocks {$clock}\] $side $options$rest"
    } elseif {[regexp {get_pins|get_cells|get_nets|get_lib_cells|^current_design} $line]} {
        incr dropped
    } else {
        puts $handle $line
    }
}
close $handle
read_sdc $budgets
puts "[format %-34s model_top_constraints] $dropped lines naming the inside left out"

set model_slacks [port_slacks]

# The block's paths get common-path credit against the reference register, which the model can't carry because
# its arcs start at its clock pin. Each group is compared with the block's figure without that credit, and the
# credit is printed beside it.
set signed [dict get $block signed]
set uncredited [dict get $block uncredited]
foreach group [port_groups] {
    foreach direction {input output} {
        foreach index {0 1} check {setup hold} {
            set block_worst [group_worst $uncredited $ports $group $direction $index]
            set model_worst [group_worst $model_slacks $ports $group $direction $index]
            if {$block_worst eq "none" && $model_worst eq "none"} continue
            set name "${mode}_${corner}_${group}_${direction}_$check"
            if {$block_worst eq "none" || $model_worst eq "none"} {
                judge $name "model $model_worst" 0 "block $block_worst"
                continue
            }
            set gap [expr {$model_worst - $block_worst}]
            set credit [expr {[group_worst $signed $ports $group $direction $index] - $block_worst}]
            judge $name [format %+.2f $gap] [expr {abs($gap) <= $tolerance}] \
                [format "%g ps (model %.2f, block %.2f, credit %.2f)" $tolerance $model_worst $block_worst $credit]
        }
    }
}

# every port that the block times must be timed through the model, and no other
set apart {}
dict for {name pair} $uncredited {
    if {![dict exists $model_slacks $name]} {
        lappend apart "$name:missing"
        continue
    }
    foreach index {0 1} check {setup hold} {
        if {[is_timed [lindex $pair $index]] != [is_timed [lindex [dict get $model_slacks $name] $index]]} {
            lappend apart "$name:$check"
        }
    }
}
judge ${mode}_${corner}_ports_timed_apart [llength $apart] [expr {![llength $apart]}] "0 of [dict size $uncredited]"
foreach item [lrange $apart 0 9] { puts "  timed apart: $item" }
puts "note: paths through the register files rest on their typical-only view and are estimates"
finish check_handoff_model
