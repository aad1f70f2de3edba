# Constraints shared by the functional and the shift mode (ps, fF)

# clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so their arcs carry 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports tx_out_*]

# clk and pclk are asynchronous. Every path between them is held to one clk
# period without clock latency, so the handshake data settles well ahead of
# the two-flop synchronizers' sampling, and is never checked for hold.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] $crossing_bound
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] $crossing_bound
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

source /opt/signoff/sdc.tcl
set clk_at [at_mean_arrival clk]
set pclk_at [at_mean_arrival pclk]

# chains by clock
# Chain 31 holds the pclk registers, chains 0 to 30 the clk registers.
set pclk_scan_in [get_ports {scan_in[31]}]
set pclk_scan_out [get_ports {scan_out[31]}]
set clk_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
  scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16]
  scan_in[17] scan_in[18] scan_in[19] scan_in[20] scan_in[21] scan_in[22] scan_in[23] scan_in[24] scan_in[25]
  scan_in[26] scan_in[27] scan_in[28] scan_in[29] scan_in[30]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
  scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]
  scan_out[16] scan_out[17] scan_out[18] scan_out[19] scan_out[20] scan_out[21] scan_out[22] scan_out[23]
  scan_out[24] scan_out[25] scan_out[26] scan_out[27] scan_out[28] scan_out[29] scan_out[30]}]
