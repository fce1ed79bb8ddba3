lassign $argv lanes netlist report_dir
set platform $::env(PLATFORM_DIR)
set root $::env(PROJECT_ROOT)
set_thread_count $::env(THREADS)

# slow corner, LVT and SLVT, macros last
foreach vt {LVT SLVT RVT} {
  foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{INVBUF,SIMPLE,AO,OA,SEQ}_${vt}_SS_nldm_*]] {
    read_liberty $file
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef

# RVT is read only for the instantiated clock gate and the ports' driving cell.
# DFFHQx4 has no scan twin, so flops map to DFFHQN.
set_dont_use {*_ASAP7_75t_R *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN*}

# registers as written, stored true
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set sources [list $root/rtl/msd_pkg.sv]
foreach file [lsort [glob $root/rtl/*.sv]] {
  if {[file tail $file] ne "msd_pkg.sv"} {
    lappend sources $file
  }
}
read_rtl -top msd -parameter LANES=$lanes {*}$sources
# the functional constraints, or a grade's in SYNTH_SDC
if {[info exists ::env(SYNTH_SDC)]} {
  set sdc $::env(SYNTH_SDC)
} else {
  set sdc $root/constraints/func.sdc
}
read_sdc -read_dir /opt/signoff $sdc

# inner stages guide the equivalence checker and leave the netlist as it is
set stages $report_dir/stages
file delete -force $stages
synthesize -stages $stages
report_results > $report_dir/results.rpt
report_cell_usage -flat > $report_dir/cells.rpt
report_design_area > $report_dir/area.rpt
report_checks -path_count 20 > $report_dir/checks.rpt
write_netlist $netlist
