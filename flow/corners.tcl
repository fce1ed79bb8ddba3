# both corners, the register files with their one view at each
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {LVT SLVT RVT} {
    foreach file [lsort [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_{INVBUF,SIMPLE,AO,OA,SEQ}_${vt}_${tag}_nldm_2\[12\]*]] {
      read_liberty -corner $corner $file
    }
  }
  read_liberty -corner $corner $::env(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
  read_liberty -corner $corner $::env(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
}

# Extracted wires reach timing through a SPEF file. Taken straight from extraction in a session with both corners,
# the clock wires of the routed design read 70 to 120 ps faster than from the same extraction's SPEF (setup
# +116.4 ps and hold -35.2 ps at FF, against +25.5 ps and +5.0 ps).
proc extract_wires {spef} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}
