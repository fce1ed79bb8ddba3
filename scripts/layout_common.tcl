set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "build/platform/asap7_7m"}]
set failures 0
set checks 0
set open {}

# misses that signoff/pending lists under a key without a colon stay open and do not fail the run
set pending_keys {}
set pending_file [expr {[info exists ::env(PENDING)] ? $::env(PENDING) : "signoff/pending"}]
if {[file isfile $pending_file]} {
    set handle [open $pending_file]
    foreach line [split [read $handle] "\n"] {
        set key [lindex [split [string trim $line]] 0]
        if {$key ne "" && [string first ":" $key] < 0 && ![string match "#*" $key]} { lappend pending_keys $key }
    }
    close $handle
}

# the edge of every port, as flow/pins.tcl places them
set pin_sides {
    im_* N  mm_* S  om_* E  apb_* W  scan_* W  test_mode W  pclk W  presetn W  clk S  rst_n S
}

proc read_layout {def} {
    global platform_dir
    if {![file isfile $def]} {
        puts "FAIL no layout at $def"
        exit 1
    }
    if {[ord::get_db_tech] eq "NULL"} {
        read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
        foreach vt {R L SL} {
            read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
        }
        foreach macro {fakeregfile_128x64 fakeregfile_64x64} {
            read_lef $platform_dir/lef/$macro.lef
        }
    } else {
        odb::dbChip_destroy [[ord::get_db] getChip]
    }
    read_def $def
    return [ord::get_db_block]
}

# one line for each figure, and a count of misses
proc judge {name value pass target} {
    global failures checks open pending_keys
    incr checks
    if {$pass} {
        if {$name in $pending_keys} { puts "note: $name passes, so its row in the pending list can go" }
        puts [format "%-34s %-14s %-28s ok" $name $value $target]
    } elseif {$name in $pending_keys} {
        puts [format "%-34s %-14s %-28s FAIL (pending)" $name $value $target]
        lappend open $name
    } else {
        puts [format "%-34s %-14s %-28s FAIL" $name $value $target]
        incr failures
    }
}

proc finish {script} {
    global failures checks open
    puts "$script: [expr {$checks - $failures - [llength $open]}] of $checks checks passed,\
          [llength $open] open on the pending list, $failures failed"
    exit [expr {$failures > 0}]
}

proc microns {block value} {
    expr {double($value) / [$block getDbUnitsPerMicron]}
}

proc is_physical {master} {
    expr {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}
          || [string match -nocase "*FILLER*" [$master getName]]
          || [string match -nocase "*DECAP*" [$master getName]]
          || [string match -nocase "TAPCELL*" [$master getName]]}
}
