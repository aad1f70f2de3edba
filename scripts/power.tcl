# Typical-corner power of one testbench run from its own gate-level activity
source [file join [file dirname [info script]] tt_libraries.tcl]
set odb $::env(ODB)
need_file $odb
read_db $odb

# parasitics only
# With WRITE_SPEF set, the run writes the parasitics once and stops, so that
# the three workloads share one SPEF. A routed database is extracted with the
# kit's rules. Before detailed route exists, a global route with the flow's
# layers and adjustments gives an estimate instead.
if {[info exists ::env(WRITE_SPEF)]} {
  set spef $::env(WRITE_SPEF)
  if {$::env(PARASITICS) eq "global_routing"} {
    read_sdc constraints/cahow_dfe_func.sdc
    source $platform_dir/setRC.tcl
    set_routing_layers -signal M2-M7 -clock M4-M7
    set_global_routing_layer_adjustment M2 0.45
    set_global_routing_layer_adjustment M3 0.35
    set_global_routing_layer_adjustment M4-M7 0.15
    global_route -congestion_iterations 30 -allow_congestion
    estimate_parasitics -global_routing -spef_file $spef
  } else {
    set rules $platform_dir/rcx_patterns.rules
    need_file $rules
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    write_spef $spef
  }
  need_file $spef
  exit 0
}

set vcd $::env(VCD)
set report $::env(REPORT)
set spef $::env(SPEF)
set scope power_dump/bench/dut
need_file $vcd
need_file $spef

read_sdc constraints/cahow_dfe_func.sdc
set_propagated_clock [all_clocks]
read_spef $spef
set parasitic_annotation [captured report_parasitic_annotation]

# activity
read_vcd -scope $scope $vcd
set annotation [captured report_activity_annotation]

# annotated share
# Every signal pin of every cell and every port is counted, clock pins
# included. A pin counts as annotated only when the dump gave its activity.
# Power then takes the ideal clock activity on the ungated clock pins, which
# is what the dump holds there as well.
set annotated_set [dict create]
foreach line [split [captured {report_activity_annotation -report_annotated}] "\n"] {
  if {[regexp {^\s+vcd\s+(\S+)$} $line -> pin_name]} { dict set annotated_set $pin_name 1 }
}
set pins 0
set annotated 0
set clock_pins 0
set clock_annotated 0
set missing {}
foreach pin [get_pins -hierarchical *] {
  set direction [get_property $pin direction]
  if {$direction ne "input" && $direction ne "output"} { continue }
  set name [get_full_name $pin]
  incr pins
  set is_clock [expr {[llength [get_property $pin clocks]] > 0}]
  if {$is_clock} { incr clock_pins }
  if {[dict exists $annotated_set $name]} {
    incr annotated
    if {$is_clock} { incr clock_annotated }
  } elseif {[llength $missing] < 20} {
    lappend missing $name
  }
}
foreach port [get_ports *] {
  incr pins
  if {[dict exists $annotated_set [get_full_name $port]]} { incr annotated }
}

# power by unit
# Instances keep their hierarchical names in the flat database, so a unit is
# a name prefix. Cells that placement, the clock tree and repair added at the
# top carry no prefix and count as top, apart from the clock tree cells.
set units {
  u_front/u_dec0 u_front/u_dec1 u_front u_engine/u_mac u_engine u_align_buffer
  u_apb u_cmd_channel u_read_channel u_event_channel u_clk_link u_pclk_link u_clk_bridge
  u_tx
}
set totals [dict create]
foreach unit [concat $units clock_tree top macros] { dict set totals $unit {0.0 0.0 0.0 0.0} }
set scene [sta::cmd_scene]
set macro_masters {fakeram_256x64 fakeregfile_128x64}
foreach inst [get_cells *] {
  set name [get_full_name $inst]
  set power [sta::instance_power $inst $scene]
  set unit top
  if {[get_property $inst ref_name] in $macro_masters} {
    set unit macros
  } elseif {[regexp {^(clkbuf|clkload|delaybuf)} $name]} {
    set unit clock_tree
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
# report_power leaves out nets that a port drives, so the nets from the
# clock ports to the tree roots are added as C V^2 f.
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
dict set totals clock_port_nets [list 0.0 $clock_power 0.0 $clock_power]

set handle [open $report w]
puts $handle "database $odb"
puts $handle "parasitics $spef"
puts $handle "activity $vcd scope $scope"
puts $handle [string trim $parasitic_annotation]
puts $handle [string trim $annotation]
puts $handle [format "pins %d annotated %d share %.4f" $pins $annotated [expr {double($annotated) / $pins}]]
puts $handle [format "clock_pins %d annotated %d share %.4f" $clock_pins $clock_annotated \
                [expr {$clock_pins ? double($clock_annotated) / $clock_pins : 0.0}]]
foreach name $missing { puts $handle "not_annotated $name" }
puts $handle [format "%-18s %12s %12s %12s %12s" unit internal_w switching_w leakage_w total_w]
dict for {unit power} $totals {
  puts $handle [format "%-18s %12.5e %12.5e %12.5e %12.5e" $unit {*}$power]
}
close $handle

report_power
report_power > $report.design
