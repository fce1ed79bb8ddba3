# the core period in ps, which bounds the resets and the crossings below: 952 for releases 1.0 to 1.2, or the
# period that a grade's constraint file (constraints/grade_shift.sdc) sets in msd_clk_period before it reads this file
if {[info exists msd_clk_period]} { set clk_period $msd_clk_period } else { set clk_period 952 }

# clocks
create_clock -name clk -period 5000 [get_ports clk]
create_clock -name pclk -period 5000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the register files have only a typical timing view, so they carry 10%
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_*]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# test control
# shift holds scan_en high, and test_mode high so that every clock gate is open
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# ports on clk, including scan chains 0 to 15
set clk_inputs [get_ports {im_valid[*] im_desc[*] mm_credit[*] om_credit[*] scan_en test_mode
    scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
    scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set clk_outputs [get_ports {im_ready[*] mm_valid[*] mm_desc[*] mm_src[*] mm_copy[*] mm_link[*] mm_link_valid[*]
    mm_rel_valid[*] mm_rel_ptr[*] mm_rel_class[*] mm_rel_src[*] mm_rel_om[*]
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
    scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$outside -max 2000 $clk_inputs
set_input_delay {*}$outside -min 0 $clk_inputs
set_output_delay {*}$outside -max 2000 $clk_outputs
set_output_delay {*}$outside -min 0 $clk_outputs

# ports on pclk, including scan chain 16
set pclk_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*] scan_in[16]}]
set pclk_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[16]}]
set_input_delay {*}$apb_outside -max 2000 $pclk_inputs
set_input_delay {*}$apb_outside -min 0 $pclk_inputs
set_output_delay {*}$apb_outside -max 2000 $pclk_outputs
set_output_delay {*}$apb_outside -min 0 $pclk_outputs

# resets
# rst_n and presetn assert asynchronously and reach only the first stage of their domain's two-flop synchronizer
# (sign-off's crossing check, scheme reset), so a late sample costs a cycle of latency and nothing else. As in
# functional operation each is bounded to one core period from its port, without a hold check.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# clk and pclk crossings
# The handshakes between the two clocks are not exercised in shift, and keep the functional bound of one core period
# without a hold check in both directions. The scan enable selects each scan flop's SI, but timing still checks the
# D pin, where the routed layout has hold paths from pclk to clk (u_csr's settings into capacity, 156 endpoints at
# up to -0.14 ns when this cut was missing) and setup paths from clk to pclk.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
