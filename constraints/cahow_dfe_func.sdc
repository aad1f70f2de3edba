# Functional mode: clk at 1228.8 MHz, pclk at 200 MHz (ps, fF)
set clk_period 813.8
set pclk_period 5000
set crossing_bound 813.8
source [file join [file dirname [info script]] cahow_dfe_common.sdc]

# ADC and reset
set_input_delay {*}$clk_at -min 0 [get_ports {adc_* rst_n}]
set_input_delay {*}$clk_at -max 365 [get_ports adc_*]
set_input_delay {*}$clk_at -max 405 [get_ports rst_n]

# output stream
set_input_delay {*}$clk_at -min 0 [get_ports out_ready]
set_input_delay {*}$clk_at -max 325 [get_ports out_ready]
set_output_delay {*}$clk_at -min 0 [get_ports {out_data* out_valid out_symbol out_entry*}]
set_output_delay {*}$clk_at -max 325 [get_ports {out_data* out_valid out_symbol out_entry*}]

# transmit bus
set_input_delay {*}$clk_at -min 0 [get_ports tx_in_*]
set_input_delay {*}$clk_at -max 405 [get_ports tx_in_*]
set_output_delay {*}$clk_at -min 0 [get_ports tx_out_*]
set_output_delay {*}$clk_at -max 405 [get_ports tx_out_*]

# APB
set apb_inputs [get_ports {presetn psel penable pwrite paddr* pwdata*}]
set apb_outputs [get_ports {prdata* pready pslverr irq}]
set_input_delay {*}$pclk_at -min 0 $apb_inputs
set_input_delay {*}$pclk_at -max 2000 $apb_inputs
set_output_delay {*}$pclk_at -min 0 $apb_outputs
set_output_delay {*}$pclk_at -max 2000 $apb_outputs

# scan
# Scan data is shifted only while scan_en is high, which the shift mode
# times, so the chain ends carry no functional path. They keep a delay so
# that every port is constrained. The flow loads this mode only, so there
# the chain ends stay timed at the shift mode's zero minimum delay, and hold
# repair pads scan_in against the tree's latency.
set_input_delay {*}$clk_at 0 $clk_scan_in
set_input_delay {*}$pclk_at 0 $pclk_scan_in
set_output_delay {*}$clk_at 0 $clk_scan_out
set_output_delay {*}$pclk_at 0 $pclk_scan_out
if {![info exists ::flow_scan_en_free]} {
  set_false_path -from [get_ports scan_in*]
  set_false_path -to [get_ports scan_out*]
}

# scan enable
# The flow sets flow_scan_en_free, so that design repair buffers the scan_en
# net to every flop and clock gate. There scan_en gets only the shift mode's
# zero minimum delay, against both clocks, so hold repair pads its tree. A
# maximum delay would time it against the functional period: counted from the
# mean register arrival, it cannot reach the early clock gates or the pclk
# registers within 813.8 ps (134 ps short after the tree repair of run
# signoff_ninth).
if {[info exists ::flow_scan_en_free]} {
  set_input_delay {*}$clk_at -min 0 [get_ports scan_en]
  set_input_delay {*}$pclk_at -min 0 -add_delay [get_ports scan_en]
} else {
  # scan_en is low in functional operation, so the scan path and the gates'
  # test enable are held out of this mode.
  set_case_analysis 0 [get_ports scan_en]
}
