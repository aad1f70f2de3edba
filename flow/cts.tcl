# Clock tree, post-tree timing repair and legalization
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $::env(THREADS)
set pnr_dir $::env(PNR_DIR)
set reports $pnr_dir/reports
file mkdir $reports

# slow and fast corners
# Setup is repaired at SS and hold at both corners, so both views are loaded
# into one session. The macros have a typical view only, used at both.
define_corners ss ff
source $platform_dir/liberty_suppressions.tcl
set lib_dir $platform_dir/lib/NLDM
foreach {corner tag} {ss SS ff FF} {
  foreach flavor {LVT RVT SLVT} {
    foreach lib [list AO_${flavor}_${tag}_nldm_211120.lib.gz INVBUF_${flavor}_${tag}_nldm_220122.lib.gz \
                     OA_${flavor}_${tag}_nldm_211120.lib.gz SEQ_${flavor}_${tag}_nldm_220123.lib \
                     SIMPLE_${flavor}_${tag}_nldm_211120.lib.gz] {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_$lib
    }
  }
  foreach master $macro_masters {
    read_liberty -corner $corner $lib_dir/$master.lib
  }
}

set ::flow_scan_en_free 1
read_db $pnr_dir/7_place.odb
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# clock wire estimate
# The platform's clock estimate is 51 ohm/um, which is no routing layer. At
# global route the tree lies mostly on M4 and M5 (about 12 and 7 mm), whose
# resistance and capacitance per um are within 10% of each other, so M5
# stands for both.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# macro clock pins
# The tree builder puts every macro on a macro tree of its own, balanced apart
# from the flops. The pins are taken off their nets here and joined to the
# nearest leaf of their own net's tree once it is built.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_masters} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
    lappend macro_clocks [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}

# unit clock gates
# A unit gate drives other clock gates. Each is moved beside the clk pin, so
# that the whole branch of an idle unit stops at the root, and sized up to
# ICGx4 because it then drives a trunk across the core.
set clk_pin [[$block findBTerm clk] getBBox]
set root_x [expr {[[$block getCoreArea] xMin] + round(4.0 * $dbu)}]
set root_y [expr {([$clk_pin yMin] + [$clk_pin yMax]) / 2}]
set unit_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[string match ICG* [[[$load getInst] getMaster] getName]] && [[$load getMTerm] getName] eq "CLK"} {
      lappend unit_gates $inst
      break
    }
  }
}
set offset 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $unit_gates] {
  set step [expr {$offset % 2 ? -($offset + 1) / 2 : $offset / 2}]
  $inst swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
  $inst setLocation $root_x [expr {$root_y + round($step * 2 * $row_height * $dbu)}]
  puts "unit gate [$inst getName] at root"
  incr offset
}
detailed_placement

# tree
estimate_parasitics -placement
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 30 \
  -repair_clock_nets

# macro clock pins back on the register tree
# Each macro gets its own buffer beside its clock pins, driven from the same
# net as the nearest leaf buffer of its own net's tree, so that it is clocked
# at the level of the registers. Hung on the leaf itself, a bank pin 40 um
# away slowed that leaf to a 170 ps slew and arrived 170 ps after the
# registers. Only leaves that drive registers count, since the leaves that
# drive clock gates run early by the latency below the gates.
proc tree_leaves {root} {
  set leaves {}
  set frontier [list $root]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      set registers 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
          set output [[$inst getFirstOutput] getNet]
          if {$output ne "NULL"} { lappend next $output }
        } elseif {[string match {S[DE]F*} [[$inst getMaster] getName]]} {
          incr registers
        }
      }
      if {$registers} { lappend leaves $net }
    }
    set frontier $next
  }
  return $leaves
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}
set macro_pins {}
foreach entry $macro_clocks {
  lassign $entry iterm root_name
  dict lappend macro_pins [[$iterm getInst] getName] $entry
}
set macro_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
dict for {name entries} $macro_pins {
  lassign [lindex $entries 0] iterm root_name
  lassign [lrange [$iterm getAvgXY] 1 2] x y
  set best ""
  foreach leaf [tree_leaves [$block findNet $root_name]] {
    set driver [net_driver $leaf]
    if {$driver eq ""} continue
    lassign [lrange [$driver getAvgXY] 1 2] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set driver [[net_driver $best] getInst]
  if {[string match BUF* [[$driver getMaster] getName]]} {
    set index [llength [$block getInsts]]
    set buffer [odb::dbInst_create $block $macro_buffer clkbuf_macro_$index]
    set net [odb::dbNet_create $block clknet_macro_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$driver findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {$x - [$macro_buffer getWidth] / 2}] $y
    $buffer setPlacementStatus PLACED
  } else {
    set net $best
  }
  foreach entry $entries {
    [lindex $entry 0] connect $net
  }
  puts [format "macro clock %s on %s, beside leaf %s %.1f um away" $name [$net getName] [$best getName] \
    [expr {$best_distance / double($dbu)}]]
}
repair_clock_nets
detailed_placement
write_db $pnr_dir/8_1_tree.odb

estimate_parasitics -placement

# port registers
# The latency balancer pads whole gated branches with delay buffers and can
# overshoot. Port budgets count from the mean arrival, so a port register
# branch that ends late loses its padding here, nearest the register first.
proc remove_clock_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst getFirstOutput] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
proc clock_path_buffers {pin} {
  set found {}
  set net [[sta::sta_to_db_pin $pin] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} break
    if {[string match delaybuf_* [$driver getName]]} { lappend found $driver }
    set input [$driver findITerm A]
    if {$input eq "NULL"} { set input [$driver findITerm CLK] }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return $found
}
proc is_register {inst} {
  return [string match {S[DE]F*} [[$inst getMaster] getName]]
}
proc port_registers {} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[string match scan* $name] || $name in {clk pclk} || [$bterm getSigType] ne "SIGNAL"} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set frontier [list $net]
    set seen {}
    for {set depth 0} {$depth < 12 && [llength $frontier]} {incr depth} {
      set next {}
      foreach net $frontier {
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          set forward [expr {[$bterm getIoType] eq "INPUT"}]
          if {$forward && ![$iterm isInputSignal]} continue
          if {!$forward && ![$iterm isOutputSignal]} continue
          if {[is_register $inst]} {
            dict set found [$inst getName] 1
            continue
          }
          foreach other [$inst getITerms] {
            if {[$other getNet] eq "NULL" || [[$other getMTerm] getSigType] ne "SIGNAL"} continue
            if {($forward && [$other isOutputSignal]) || (!$forward && [$other isInputSignal])} {
              lappend next [$other getNet]
            }
          }
        }
      }
      set frontier $next
    }
  }
  return $found
}
set port_registers [port_registers]
set ::clock_tree_built 1
for {set round 0} {$round < 3} {incr round} {
  lassign [::clock_arrival::measure clk] name pins means
  set mean [sta::time_sta_ui [dict get $means ss]]
  set removal {}
  dict for {pin corners} $pins {
    if {![dict exists $port_registers [[sta::sta_to_db_inst [$pin instance]] getName]]} continue
    set late [expr {[sta::time_sta_ui [dict get $corners ss]] - $mean}]
    if {$late < 15} continue
    set count [expr {max(1, int($late / 25.0))}]
    set buffers [clock_path_buffers $pin]
    foreach inst [lrange $buffers 0 [expr {$count - 1}]] {
      dict set removal [$inst getName] $inst
    }
  }
  puts [format "port registers: %d, mean %.1f ps, clock delay buffers removed: %d" \
    [dict size $port_registers] $mean [dict size $removal]]
  if {![dict size $removal]} break
  dict for {name inst} $removal {
    remove_clock_buffer $inst
  }
  estimate_parasitics -placement
}

# constraints with the tree built
# Port budgets now count from the registers' mean arrival. The reference
# register is picked when the SDC is read, so it is read once, on estimated
# clock wires and after the port register branches are trimmed.
read_sdc $::env(SDC)
estimate_parasitics -placement

proc report_corners {file title} {
  set out [open $file a]
  puts $out "== $title"
  foreach corner {ss ff} {
    set scene [sta::find_scene $corner]
    foreach side {max min} {
      puts $out [format "%s %s wns %.2f tns %.2f" $corner $side \
        [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
    }
  }
  close $out
}
set summary $reports/cts_summary.txt
file delete $summary
report_corners $summary "tree built, before repair"
write_db $pnr_dir/8_2_tree_sdc.odb

# timing repair
# Setup is fixed first at SS. Hold is then fixed at both corners with a small
# margin, since extracted parasitics move hold by a few ps.
repair_design
repair_timing -setup -setup_margin 5 -repair_tns 20 -skip_last_gasp -sequence unbuffer,vt_swap,sizeup,swap
repair_timing -hold -hold_margin 5 -allow_setup_violations
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_corners $summary "after repair"
write_db $pnr_dir/8_cts.odb

# reports
report_clock_skew -setup -digits 1 >> $summary
report_clock_skew -hold -digits 1 >> $summary
report_clock_latency -clocks clk -digits 1 > $reports/cts_latency.txt
foreach corner {ss ff} {
  report_checks -scenes $corner -path_delay max -group_path_count 10 -format end > $reports/cts_setup_$corner.txt
  report_checks -scenes $corner -path_delay max -group_path_count 2 -fields {slew cap fanout} -digits 1 >> $reports/cts_setup_$corner.txt
  report_checks -scenes $corner -path_delay min -group_path_count 10 -format end > $reports/cts_hold_$corner.txt
  report_checks -scenes $corner -path_delay min -group_path_count 2 -fields {slew cap fanout} -digits 1 >> $reports/cts_hold_$corner.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.txt
report_design_area

# port registers against the mean arrival
set port_pins [port_registers]
set out [open $summary a]
foreach clock {clk pclk} {
  lassign [::clock_arrival::measure $clock] name pins means
  dict for {corner mean} $means {
    set worst 0
    set worst_pin ""
    set count 0
    dict for {pin corners} $pins {
      set inst [[sta::sta_to_db_inst [$pin instance]] getName]
      if {![dict exists $port_pins $inst]} continue
      incr count
      set off [expr {[dict get $corners $corner] - $mean}]
      if {abs($off) > abs($worst)} {
        set worst $off
        set worst_pin [get_full_name $pin]
      }
    }
    set latencies {}
    dict for {pin corners} $pins { lappend latencies [dict get $corners $corner] }
    puts $out [format "%s %s mean %.1f min %.1f max %.1f, %d port registers, worst %+.1f at %s" $clock $corner \
      [sta::time_sta_ui $mean] [sta::time_sta_ui [tcl::mathfunc::min {*}$latencies]] \
      [sta::time_sta_ui [tcl::mathfunc::max {*}$latencies]] $count [sta::time_sta_ui $worst] $worst_pin]
  }
}
close $out
exec cat $summary
