# Scan shift mode: both clocks at 100 MHz (ps, fF)
set clk_period 10000
set pclk_period 10000
set crossing_bound 813.8
source [file join [file dirname [info script]] cahow_dfe_common.sdc]

# clk ports
set clk_inputs [concat [get_ports {adc_* rst_n out_ready tx_in_*}] $clk_scan_in]
set clk_outputs [concat [get_ports {out_data* out_valid out_symbol out_entry* tx_out_*}] $clk_scan_out]
set_input_delay {*}$clk_at -min 0 $clk_inputs
set_input_delay {*}$clk_at -max 3000 $clk_inputs
set_output_delay {*}$clk_at -min 0 $clk_outputs
set_output_delay {*}$clk_at -max 3000 $clk_outputs

# pclk ports
set pclk_inputs [concat [get_ports {presetn psel penable pwrite paddr* pwdata*}] $pclk_scan_in]
set pclk_outputs [concat [get_ports {prdata* pready pslverr irq}] $pclk_scan_out]
set_input_delay {*}$pclk_at -min 0 $pclk_inputs
set_input_delay {*}$pclk_at -max 3000 $pclk_inputs
set_output_delay {*}$pclk_at -min 0 $pclk_outputs
set_output_delay {*}$pclk_at -max 3000 $pclk_outputs

# scan enable
# scan_en reaches the SE pins and clock-gate test enables of both domains,
# so it takes the shift budget against each clock. Its clk-timed arrival at
# the pclk registers, and the reverse, is one tester signal seen from the
# other clock, so each such pair is held to one shift period instead of the
# crossing bound.
set scan_enable [get_ports scan_en]
set_input_delay {*}$clk_at -min 0 $scan_enable
set_input_delay {*}$clk_at -max 3000 $scan_enable
set_input_delay {*}$pclk_at -min 0 -add_delay $scan_enable
set_input_delay {*}$pclk_at -max 3000 -add_delay $scan_enable
set_max_delay -ignore_clock_latency -from [get_clocks clk] -through $scan_enable -to [get_clocks pclk] $clk_period
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -through $scan_enable -to [get_clocks clk] $clk_period
