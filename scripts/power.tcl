# Typical-corner power of one testbench run from its own gate-level activity
source [file join [file dirname [info script]] tt_libraries.tcl]
set odb $::env(ODB)
need_file $odb
read_db $odb

# parasitics only
# With WRITE_SPEF set, the run writes the parasitics once and stops, so that
# the three workloads share one SPEF. A routed database is extracted with the
# kit's rules. Before detailed route exists, a global route with the flow's
# layers and adjustments gives an estimate instead, and a placed database
# takes the placement estimate.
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
  } elseif {$::env(PARASITICS) eq "placement"} {
    read_sdc constraints/cahow_dfe_func.sdc
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement -spef_file $spef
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

# units
# Instances keep their hierarchical names in the flat database, so a unit is
# a list of name patterns and the first row that matches takes the cell. Hold
# buffers carry the resizer's name (hold<N>) at any level, port buffers the
# names of buffer_ports (input<N>, output<N>) at the top. A pattern with
# escaped brackets is braced twice, so that reading it as a list keeps them.
set units {
  u_front/u_dec0                {u_front/u_dec0/*}
  u_front/u_dec1                {u_front/u_dec1/*}
  u_front/u_time                {u_front/u_time/*}
  u_front/u_history             {u_front/u_history/*}
  u_front/u_hist0               {u_front/u_hist0/*}
  u_front/u_hist1               {u_front/u_hist1/*}
  u_front                       {u_front/*}
  u_engine/u_feeder/u_mixer     {u_engine/u_feeder/u_mixer/*}
  u_engine/u_feeder             {u_engine/u_feeder/*}
  u_engine/u_mac/g_lane/g_half0 {{u_engine/u_mac/g_lane\[*\].u_lane/g_half\[0\].*}}
  u_engine/u_mac/g_lane/g_half1 {{u_engine/u_mac/g_lane\[*\].u_lane/g_half\[1\].*}}
  u_engine/u_mac/g_lane         {{u_engine/u_mac/g_lane\[*}}
  u_engine/u_mac/u_sequencer    {u_engine/u_mac/u_sequencer/*}
  u_engine/u_mac/u_bank_control {u_engine/u_mac/u_bank_control/*}
  u_engine/u_mac/u_bank_a       {u_engine/u_mac/u_bank_a/*}
  u_engine/u_mac/u_bank_b       {u_engine/u_mac/u_bank_b/*}
  u_engine/u_mac/u_coeff_rom    {u_engine/u_mac/u_coeff_rom/*}
  u_engine/u_mac                {u_engine/u_mac/*}
  u_engine/g_context[0]        {{u_engine/g_context\[0\].u_context/*}}
  u_engine/g_context[1]        {{u_engine/g_context\[1\].u_context/*}}
  u_engine/u_retune             {u_engine/u_retune/*}
  u_engine/u_filter             {u_engine/u_filter/*}
  u_engine                      {u_engine/*}
  u_align_buffer/u_framer       {u_align_buffer/u_framer/*}
  u_align_buffer/u_align        {u_align_buffer/u_align/*}
  u_align_buffer                {u_align_buffer/*}
  u_apb                         {u_apb/*}
  crossings                     {u_cmd_channel/* u_read_channel/* u_event_channel/* u_clk_link/*
                                 u_pclk_link/* u_clk_bridge/*}
  u_tx                          {u_tx/*}
  reset_trees                   {u_clk_reset_tree/* u_pclk_reset_tree/*}
}

proc unit_of {name} {
  foreach {unit patterns} $::units {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { return $unit }
    }
  }
  return top
}

proc plain {name} { string map {\\ ""} $name }

# clock tree owners
# A buffer or inverter on a clock net goes to the unit whose sinks it drives,
# through any tree cells below it, and to the trunk when they lie in several
# units. A clock gate is a sink of the tree above it and the root of its own
# tree below. A dummy load drives nothing and goes with the sinks of its net.
# Every cell reached also gets its domain, the outermost unit clock gate
# (a clock_gate wrapper, */u_icg) between it and the clock port.
set block [ord::get_db_block]
set roles [dict create]
proc role {inst} {
  set master [[$inst getMaster] getName]
  if {![dict exists $::roles $master]} {
    set role sink
    set cell [lindex [get_lib_cells -quiet */$master] 0]
    if {[string match ICG* $master]} {
      set role gate
    } elseif {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
      set role repeater
    }
    dict set ::roles $master $role
  }
  return [dict get $::roles $master]
}

proc output_net {inst} {
  set output [$inst getFirstOutput]
  if {$output eq "NULL" || $output eq ""} { return "" }
  set net [$output getNet]
  if {$net eq "NULL"} { return "" }
  return $net
}

# Below a unit gate, a cell that serves several units goes to the gate's own.
proc owner {found domain} {
  if {[dict size $found] == 1} { return [lindex [dict keys $found] 0] }
  if {$domain ne ""} { return [unit_of $domain/u_icg] }
  return clock_trunk
}

set tree_owner [dict create]
set domain_of [dict create]
proc sink_units {net domain} {
  set found [dict create]
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set name [plain [$inst getName]]
    dict set ::domain_of $name $domain
    switch [role $inst] {
      repeater {
        set below [dict create]
        set output [output_net $inst]
        if {$output ne ""} { set below [sink_units $output $domain] }
        if {[dict size $below] == 0} {
          lappend loads $name
        } else {
          dict set ::tree_owner $name [owner $below $domain]
          set found [dict merge $found $below]
        }
      }
      gate {
        dict set found [unit_of $name] 1
        set output [output_net $inst]
        set inner $domain
        if {$domain eq "" && [string match */u_icg $name]} { set inner [string range $name 0 end-6] }
        if {$output ne ""} { sink_units $output $inner }
      }
      default {
        dict set found [unit_of $name] 1
      }
    }
  }
  foreach name $loads {
    dict set ::tree_owner $name [owner $found $domain]
  }
  return $found
}
foreach port {clk pclk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    puts "FAIL no port $port in $odb"
    exit 1
  }
  sink_units [$bterm getNet] ""
}
# A placed database has no tree yet, so its clock ports drive the gates and
# flops directly and only IDEAL_CLOCKS lets it through.
if {[dict size $tree_owner] == 0 && ![info exists ::env(IDEAL_CLOCKS)]} {
  puts "FAIL no clock tree cells found"
  exit 1
}

# power by unit
set rows [concat [dict keys $units] top hold_buffers port_buffers clock_trunk macros]
set totals [dict create]
set tree [dict create]
set counts [dict create]
foreach row $rows {
  dict set totals $row {0.0 0.0 0.0 0.0}
  dict set tree $row 0.0
  dict set counts $row 0
}
set domains [dict create]
set scene [sta::cmd_scene]
set macro_masters {fakeram_256x64 fakeregfile_128x64}
proc add {table key power} {
  upvar 1 $table sums
  if {![dict exists $sums $key]} { dict set sums $key {0.0 0.0 0.0 0.0} }
  set sum {}
  foreach old [dict get $sums $key] new [lrange $power 0 3] { lappend sum [expr {$old + $new}] }
  dict set sums $key $sum
}
foreach inst [get_cells *] {
  set name [plain [get_full_name $inst]]
  set master [get_property $inst ref_name]
  set power [sta::instance_power $inst $scene]
  set physical [regexp {^(FILLER|TAPCELL|DECAP)} $master]
  if {$master in $macro_masters} {
    set row macros
  } elseif {$physical} {
    set row top
  } elseif {[regexp {(^|/)hold[0-9]+$} $name]} {
    set row hold_buffers
  } elseif {[regexp {^(input|output)[0-9]+$} $name]} {
    set row port_buffers
  } elseif {[dict exists $tree_owner $name]} {
    set row [dict get $tree_owner $name]
    dict set tree $row [expr {[dict get $tree $row] + [lindex $power 3]}]
  } else {
    set row [unit_of $name]
  }
  add totals $row $power
  if {!$physical} { dict incr counts $row }
  if {$row ne "macros" && [dict exists $domain_of $name]} {
    set domain [dict get $domain_of $name]
    if {$domain eq ""} { set domain "root:$row" }
    add domains $domain $power
  }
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
dict set tree clock_port_nets $clock_power
dict set counts clock_port_nets 0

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
puts $handle [format "%-6s %-30s %12s %12s %12s %12s %12s %7s" kind row internal_w switching_w leakage_w total_w tree_w cells]
dict for {row power} $totals {
  puts $handle [format "%-6s %-30s %12.5e %12.5e %12.5e %12.5e %12.5e %7d" unit $row {*}$power \
                  [dict get $tree $row] [dict get $counts $row]]
}
foreach domain [lsort [dict keys $domains]] {
  puts $handle [format "%-6s %-30s %12.5e %12.5e %12.5e %12.5e" domain $domain {*}[dict get $domains $domain]]
}
close $handle

report_power
report_power > $report.design
