# Typical-corner power of one testbench run from its own gate-level activity
source [file join [file dirname [info script]] tt_libraries.tcl]
set odb $::env(ODB)
set vcd $::env(VCD)
set report $::env(REPORT)
set scope power_dump/bench/dut
need_file $odb
need_file $vcd

read_db $odb
read_sdc constraints/cahow_dfe_func.sdc
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# activity
read_vcd -scope $scope $vcd
proc captured {command} {
  sta::redirect_string_begin
  eval $command
  return [sta::redirect_string_end]
}
set annotation [captured report_activity_annotation]

# Annotated share counts the nets that have a driver, by their driver pin.
# Pins that read_vcd did not annotate get activity by propagation.
set driven 0
set annotated 0
set unannotated_names {}
set unannotated_text [captured {report_activity_annotation -report_unannotated}]
foreach line [split $unannotated_text "\n"] {
  if {[regexp {^\s+(\S+)$} $line -> pin_name]} { lappend unannotated_names $pin_name }
}
set unannotated_set [dict create]
foreach pin_name $unannotated_names { dict set unannotated_set $pin_name 1 }
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "output"} { continue }
  incr driven
  if {![dict exists $unannotated_set [get_full_name $pin]]} { incr annotated }
}
foreach port [get_ports *] {
  if {[get_property $port direction] ne "input"} { continue }
  incr driven
  if {![dict exists $unannotated_set [get_full_name $port]]} { incr annotated }
}

# power by unit
# Instances keep their hierarchical names in the flat database, so a unit is
# a name prefix. Cells added by placement carry no prefix and count as top.
set units {
  u_front/u_dec0 u_front/u_dec1 u_front u_engine/u_mac u_engine u_align_buffer
  u_apb u_cmd_channel u_read_channel u_event_channel u_clk_link u_pclk_link u_clk_bridge
  u_tx
}
set totals [dict create]
foreach unit [concat $units top macros] { dict set totals $unit {0.0 0.0 0.0 0.0} }
set scene [sta::cmd_scene]
set macro_masters {fakeram_256x64 fakeregfile_128x64}
foreach inst [get_cells *] {
  set name [get_full_name $inst]
  set power [sta::instance_power $inst $scene]
  set unit top
  if {[get_property $inst ref_name] in $macro_masters} {
    set unit macros
  } else {
    foreach candidate $units {
      if {[string match $candidate/* $name]} {
        set unit $candidate
        break
      }
    }
  }
  set sum {}
  foreach old [dict get $totals $unit] new [lrange $power 0 3] { lappend sum [expr {$old + $new}] }
  dict set totals $unit $sum
}

# clock port nets
# No clock tree exists before CTS, and report_power leaves out nets that a
# port drives, so the clock nets are added as C V^2 f from their pin load.
set supply 0.7
set clock_power 0.0
foreach {clock frequency} {clk 1.2288e9 pclk 2.0e8} {
  set text [captured "report_net -digits 4 $clock"]
  if {![regexp {Total capacitance: (?:[0-9.]+-)?([0-9.]+)} $text -> load]} {
    puts "FAIL no capacitance for net $clock"
    exit 1
  }
  set clock_power [expr {$clock_power + $load * [sta::unit_scale capacitance] * $supply * $supply * $frequency}]
}
dict set totals clock_nets [list 0.0 $clock_power 0.0 $clock_power]

set handle [open $report w]
puts $handle "database $odb"
puts $handle "activity $vcd scope $scope"
puts $handle [string trim $annotation]
puts $handle [format "driven_nets %d annotated %d share %.4f" $driven $annotated [expr {double($annotated) / $driven}]]
puts $handle [format "%-18s %12s %12s %12s %12s" unit internal_w switching_w leakage_w total_w]
dict for {unit power} $totals {
  puts $handle [format "%-18s %12.5e %12.5e %12.5e %12.5e" $unit {*}$power]
}
close $handle

report_power
report_power > $report.design
