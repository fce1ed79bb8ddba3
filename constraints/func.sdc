# clk's period in ps: 952 for releases 1.0 to 1.2, or the period that a grade's constraint file
# (constraints/grade_func.sdc) sets in msd_clk_period before it reads this file
if {[info exists msd_clk_period]} { set clk_period $msd_clk_period } else { set clk_period 952 }

# clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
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
# scan_en is held low in functional operation. The flow leaves it free, because shift paths through the scan
# multiplexers then get timed and hold-repaired at the functional period.
if {[info exists ::env(SIGNOFF_MODE)]} { set_case_analysis 0 [get_ports scan_en] }
# test_mode is held low in the flow as well, since it opens every clock gate
set_case_analysis 0 [get_ports test_mode]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# input modules, north edge
set im_inputs [get_ports {im_valid[*] im_desc[*]}]
set_input_delay {*}$outside -max 420 $im_inputs
set_input_delay {*}$outside -min 0 $im_inputs
set_output_delay {*}$outside -max 380 [get_ports {im_ready[*]}]
set_output_delay {*}$outside -min 0 [get_ports {im_ready[*]}]

# middle modules, south edge
set mm_outputs [get_ports {mm_valid[*] mm_desc[*] mm_src[*] mm_copy[*] mm_link[*] mm_link_valid[*]
    mm_rel_valid[*] mm_rel_ptr[*] mm_rel_class[*] mm_rel_src[*] mm_rel_om[*]}]
set_output_delay {*}$outside -max 380 $mm_outputs
set_output_delay {*}$outside -min 0 $mm_outputs
set_input_delay {*}$outside -max 400 [get_ports {mm_credit[*]}]
set_input_delay {*}$outside -min 0 [get_ports {mm_credit[*]}]

# output-module credits, east edge
set_input_delay {*}$outside -max 520 [get_ports {om_credit[*]}]
set_input_delay {*}$outside -min 0 [get_ports {om_credit[*]}]

# scan chains 0 to 15 on clk
set clk_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
    scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
    scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$outside -max 476 $clk_scan_in
set_input_delay {*}$outside -min 0 $clk_scan_in
set_output_delay {*}$outside -max 476 $clk_scan_out
set_output_delay {*}$outside -min 0 $clk_scan_out

# scan enable and test mode
set_input_delay {*}$outside -max 476 [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode}]
# in the flow only, scan_en gets three core periods to reach the scan flops, less than the 3 ns that shift mode
# leaves it. It settles well ahead of the shift edges, and a single period only bought a long repair tree.
if {![info exists ::env(SIGNOFF_MODE)]} {
    set_multicycle_path 3 -setup -from [get_ports scan_en]
    set_multicycle_path 2 -hold -from [get_ports scan_en]
}

# APB, west edge
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 5000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 5000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# scan chain 16 on pclk
set_input_delay {*}$apb_outside -max 5000 [get_ports {scan_in[16]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$apb_outside -max 5000 [get_ports {scan_out[16]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[16]}]

# resets
# rst_n and presetn assert asynchronously and are sampled only by the two-flop synchronizer of their domain. Each is
# bounded to one core period from its port, without a hold check.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# clk and pclk crossings
# configuration, core accesses and status cross by four-phase handshakes, with two-flop synchronizers on request and
# acknowledge and the data held stable meanwhile. Every path between the two clocks is bounded to one core period,
# without a hold check.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# In the flow only, the crossing bound above would cut the scan_en multicycle short at the pclk registers, so that
# path gets the same three core periods as a bound of its own.
if {![info exists ::env(SIGNOFF_MODE)]} {
    set_max_delay [expr {3 * $clk_period}] -from [get_ports scan_en] -to [get_clocks pclk]
}
