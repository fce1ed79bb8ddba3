read_db $::env(DATABASE)

# taps and other cells without signal pins have no Liberty view
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {SIGNAL CLOCK}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST)

# The clock tree builder copies clock gates (NAME_copyN) and gives each copy a share of the gated registers. The
# equivalence checker finds no partner for a copy nor for the registers behind it, so with MERGE_GATE_COPIES set the
# compared copy hangs those registers back on the original gate and drops the copy. That is sound only where the
# copy is the same gate with the same inputs: same cell function, and each input pin reaches the same net as the
# original's through buffers and pairs of inverters. Anything else stops the script.
proc buffer_root {net} {
  # the net above a chain of buffers and inverters, and whether the chain inverts (1) or not (0)
  set inverted 0
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [list $net $inverted]
    }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[regexp {^INVx} $cell]} {
      set inverted [expr {1 - $inverted}]
    } elseif {![regexp {^(BUF|HB)} $cell]} {
      return [list $net $inverted]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      error "buffer [$inst getName] has no input net"
    }
    set net [$input getNet]
  }
}

if {[info exists ::env(MERGE_GATE_COPIES)]} {
  set block [ord::get_db_block]
  set merged 0
  set moved 0
  foreach copy [$block getInsts] {
    set name [$copy getName]
    if {![regexp {^(.*)_copy[0-9]+$} $name -> original_name]} {
      continue
    }
    set original [$block findInst $original_name]
    if {$original eq "NULL"} {
      error "gate copy $name has no original $original_name"
    }
    set copy_cell [[$copy getMaster] getName]
    set original_cell [[$original getMaster] getName]
    if {![regexp {^ICGx} $copy_cell] || ![regexp {^ICGx} $original_cell]} {
      error "gate copy $name ($copy_cell) or its original ($original_cell) is no clock gate"
    }
    foreach pin {CLK ENA SE} {
      set copy_net [[$copy findITerm $pin] getNet]
      set original_net [[$original findITerm $pin] getNet]
      if {$copy_net eq "NULL" || $original_net eq "NULL"} {
        error "gate copy $name or its original has pin $pin unconnected"
      }
      set copy_root [buffer_root $copy_net]
      set original_root [buffer_root $original_net]
      if {$copy_root ne $original_root} {
        error "gate copy $name: pin $pin reaches [[lindex $copy_root 0] getName] (inverted [lindex $copy_root 1]),\
          the original's reaches [[lindex $original_root 0] getName] (inverted [lindex $original_root 1])"
      }
    }
    set target [[$original findITerm GCLK] getNet]
    set source [[$copy findITerm GCLK] getNet]
    foreach iterm [$source getITerms] {
      if {[$iterm getInst] eq $copy} {
        continue
      }
      $iterm disconnect
      $iterm connect $target
      incr moved
    }
    odb::dbInst_destroy $copy
    if {[llength [$source getITerms]] == 0 && [llength [$source getBTerms]] == 0} {
      odb::dbNet_destroy $source
    }
    incr merged
  }
  puts "clock gate copies merged into their originals: $merged, with $moved loads"
  if {$merged == 0} {
    error "MERGE_GATE_COPIES is set, but the design has no clock gate copy"
  }
}

# The scan outputs are tied low in the RTL and driven by the chains here, so the compared copy goes without them.
set block [ord::get_db_block]
set removed 0
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
    incr removed
  }
}
if {$removed == 0} {
  error "no scan_out port in [$block getName]"
}
puts "scan outputs removed from the compared copy: $removed"
write_verilog -remove_cells $physical $::env(COMPARED_NETLIST)
