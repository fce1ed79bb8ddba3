lassign $argv top source netlist
set platform $::env(PLATFORM_DIR)
set_thread_count 1

foreach vt {LVT SLVT} {
  foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{INVBUF,SIMPLE,AO,OA}_${vt}_SS_nldm_*]] {
    read_liberty $file
  }
}
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF*}

read_rtl -top $top $source
synthesize
report_cell_usage -flat
write_netlist $netlist
