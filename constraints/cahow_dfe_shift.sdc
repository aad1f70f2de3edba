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
# scan_en takes the shift budget against clk, whose registers it times with
# setup and hold.
set_input_delay {*}$clk_at -min 0 [get_ports scan_en]
set_input_delay {*}$clk_at -max 3000 [get_ports scan_en]
# scan_en also reaches the SE pins and test enables of the pclk domain, where
# its clk-timed arrival is a crossing. It changes only between shift and
# capture and settles within its budget of the tester's shift cycle, so that
# crossing is held to one shift period instead of the crossing bound.
set_max_delay -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks pclk] $clk_period
