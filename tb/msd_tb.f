rtl/msd_pkg.sv
rtl/msd_sync.sv
rtl/msd_reset_sync.sv
rtl/msd_icg.sv
rtl/msd_rf_128x64.sv
rtl/msd_rf_64x64.sv
rtl/msd_in_port.sv
rtl/msd_pick_lane.sv
rtl/msd_queue_state.sv
rtl/msd_alloc.sv
rtl/msd_mm_port.sv
rtl/msd_mm_counters.sv
rtl/msd_residue.sv
rtl/msd_residue_ram.sv
rtl/msd_csr.sv
rtl/msd.sv
tb/model/fakeregfile_128x64.v
tb/model/fakeregfile_64x64.v
tb/msd_ref.sv
tb/msd_tb.sv
