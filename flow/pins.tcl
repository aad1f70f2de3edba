# Pin placement by edge and third
source [file join [file dirname [info script]] common.tcl]
load_stage 3_macros.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set third [expr {$die_width / 3.0}]
set west_third [format "0-%.3f" $third]
set middle_third [format "%.3f-%.3f" $third [expr {2.0 * $third}]]
set east_third [format "%.3f-%.3f" [expr {2.0 * $third}] $die_width]

# west span between the history macros
set span_y0 0.0
set span_y1 $die_height
set core_x0 [[$block getCoreArea] xMin]
foreach inst [macro_instances] {
  set box [$inst getBBox]
  if {[$box xMin] > $core_x0} continue
  set y0 [expr {[$box yMin] / double($dbu)}]
  set y1 [expr {[$box yMax] / double($dbu)}]
  if {$y0 > $die_height / 2} { set span_y1 [expr {$y0 - $macro_halo}] } else { set span_y0 [expr {$y1 + $macro_halo}] }
}
set west_span [format "%.3f-%.3f" $span_y0 $span_y1]

# clock, reset and ADC on the west edge
set_io_pin_constraint -pin_names [get_ports {clk rst_n adc_*}] -region left:$west_span

# output stream on the east edge
set_io_pin_constraint -pin_names [get_ports out_*] -region right:*

# transmit bus, north in and south out over the middle third
# Each output pin is mirrored straight below its input pin, so bit i runs
# one vertical track from R1 to R2. A mirrored pin takes no region of its own.
set_io_pin_constraint -pin_names [get_ports tx_in_*] -region top:$middle_third
set mirrored {}
foreach port [get_ports tx_in_*] {
  set name [get_full_name $port]
  lappend mirrored $name [string map {tx_in_ tx_out_} $name]
}
set_io_pin_constraint -mirrored_pins $mirrored

# APB in the north-east
set_io_pin_constraint -pin_names [get_ports {pclk presetn psel penable pwrite paddr* pwdata* prdata* pready pslverr irq}] \
  -region top:$east_third

# scan in the south-west and south-east
set_io_pin_constraint -pin_names [get_ports {scan_en scan_in*}] -region bottom:$west_third
set_io_pin_constraint -pin_names [get_ports scan_out*] -region bottom:$east_third

place_pins -hor_layers $pin_hor_layers -ver_layers $pin_ver_layers -min_distance 2 -min_distance_in_tracks

write_db $build_dir/4_pins.odb
