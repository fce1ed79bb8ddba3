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
