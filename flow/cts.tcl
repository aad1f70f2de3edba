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

# restart
# CTS_RESTART=tree starts from the saved tree, so that the steps after it can
# be run again without building the tree anew. CTS_RESTART=repair starts from
# the tree with its constraints and runs the timing repair alone.
set restart [expr {[info exists ::env(CTS_RESTART)] ? $::env(CTS_RESTART) : ""}]
set start_db [dict get {"" 7_place.odb tree 8_1_tree.odb repair 8_2_tree_sdc.odb} $restart]
if {$restart eq "repair"} { set ::clock_tree_built 1 }
read_db $pnr_dir/$start_db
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
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}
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

if {$restart eq ""} {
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
}

# Clock nets get parasitics only once the clocks are propagated.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# clock pin slew
# A few registers sit far from every other register of their tree, so the tree
# reaches them from an upper net over up to 125 um of wire, and they saw up to
# 195 ps of clock slew at SS. Each gets a clock buffer halfway along that wire.
proc is_register {inst} {
  return [string match {S[DE]F*} [[$inst getMaster] getName]]
}
set pad_buffer BUFx4_ASAP7_75t_L
set pad_count 0
if {$restart ne "repair"} {
  set slow_pins {}
  foreach pin [sta::all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[is_register [$iterm getInst]] && [get_property $pin slew_max] > 60} {
      lappend slow_pins [get_full_name $pin] $iterm
    }
  }
  foreach {name iterm} $slow_pins {
    lassign [lrange [[net_driver [$iterm getNet]] getAvgXY] 1 2] driver_x driver_y
    lassign [lrange [$iterm getAvgXY] 1 2] x y
    set middle [list [expr {($driver_x + $x) / 2.0 / $dbu}] [expr {($driver_y + $y) / 2.0 / $dbu}]]
    insert_buffer -buffer_cell $pad_buffer -load_pins [list [sta::find_pin $name]] -buffer_name clkpad_$pad_count \
      -net_name clkpad_net_$pad_count -location $middle
    incr pad_count
    puts [format "clock pin %s buffered at %.1f %.1f" $name {*}$middle]
  }
  estimate_parasitics -placement
}

# register arrival
# The latency balancer evens out the gated branches coarsely. After the tree
# the registers of one fine gate arrive within a ps or two of each other, but
# the gates spread from 90 ps before the mean arrival to 80 ps after it at SS,
# and a path from a late gate into an early one lost up to 140 ps of setup.
# Port budgets also count from the mean, and signoff wants every register on a
# port path within 30 ps of it at both corners.
#
# The branches are therefore brought to the mean in rounds that measure again
# after each change, port registers within 15 ps and the others within 25 ps,
# which leaves room for routing and extraction. For each register out of its
# window we walk up its clock path. A late register loses the nearest delay
# buffer of the balancer whose removal shrinks the largest excess over the
# windows among the registers below it. An early one gets a clock buffer ahead
# of the highest clock pin whose registers all stay below their windows with
# it, most often a gate's clock pin.
# Trimming delay buffers for the port registers alone had pulled the ungated
# tree of clk 80 ps early.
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
proc is_macro {inst} {
  return [[$inst getMaster] isBlock]
}
proc clock_pins {inst} {
  if {![is_macro $inst]} { return [list [clock_input $inst]] }
  set found {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk rclk wclk} && [$iterm getNet] ne "NULL"} { lappend found $iterm }
  }
  return $found
}
proc clock_input {inst} {
  if {[is_macro $inst]} { return [lindex [clock_pins $inst] 0] }
  set input [$inst findITerm A]
  if {$input eq "NULL"} { set input [$inst findITerm CLK] }
  return $input
}
proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
# {instance {corner ps}}: each register's and macro's clock arrival against
# the mean of the registers
proc register_offsets {} {
  set offsets {}
  foreach clock {clk pclk} {
    lassign [::clock_arrival::measure $clock] name pins means
    dict for {pin corners} $pins {
      set name [[sta::sta_to_db_inst [$pin instance]] getName]
      dict for {corner mean} $means {
        dict set offsets $name $corner [sta::time_sta_ui [expr {[dict get $corners $corner] - $mean}]]
      }
    }
    foreach inst [[ord::get_db_block] getInsts] {
      if {![is_macro $inst]} continue
      foreach iterm [clock_pins $inst] {
        set vertex [lindex [[sta::find_pin [pin_name $iterm]] vertices] 0]
        set arrival [::clock_arrival::at_vertex $vertex rise]
        if {![dict exists $arrival $clock]} continue
        dict for {corner time} [dict get $arrival $clock] {
          dict set offsets [$inst getName] $corner [sta::time_sta_ui [expr {$time - [dict get $means $corner]}]]
        }
      }
    }
  }
  return $offsets
}
proc cone_registers {inst} {
  if {[is_register $inst] || [is_macro $inst]} { return [list [$inst getName]] }
  set found {}
  set frontier [list [[$inst getFirstOutput] getNet]]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[is_register $load] || [is_macro $load]} {
          lappend found [$load getName]
        } elseif {[$load getFirstOutput] ne "NULL" && [[$load getFirstOutput] getNet] ne "NULL"} {
          lappend next [[$load getFirstOutput] getNet]
        }
      }
    }
    set frontier $next
  }
  return $found
}
# Whether every register stays inside its window after a later clock.
proc cone_fits {offsets names shift port_registers windows} {
  lassign $windows port_window register_window
  foreach name $names {
    if {![dict exists $offsets $name]} continue
    set window [expr {[dict exists $port_registers $name] ? $port_window : $register_window}]
    dict for {corner offset} [dict get $offsets $name] {
      if {$offset + [dict get $shift $corner] > $window} { return 0 }
    }
  }
  return 1
}
# The largest excess over the windows after a shift of the clock.
proc cone_excess {offsets names shift port_registers windows} {
  lassign $windows port_window register_window
  set worst 0
  foreach name $names {
    if {![dict exists $offsets $name]} continue
    set window [expr {[dict exists $port_registers $name] ? $port_window : $register_window}]
    dict for {corner offset} [dict get $offsets $name] {
      set worst [expr {max($worst, abs($offset + [dict get $shift $corner]) - $window)}]
    }
  }
  return $worst
}

if {$restart ne "repair"} {
  set port_registers [port_registers]
  set windows {15 25}
  # one BUFx4 or BUFx12 in the tree, in ps
  set buffer_delay {ss 25 ff 14}
  set early_shift $buffer_delay
  set late_shift [dict map {corner delay} $buffer_delay { expr {-$delay} }]
  for {set round 0} {$round < 8} {incr round} {
    set offsets [register_offsets]
    set removal {}
    set pads {}
    set cones {}
    set unmet {}
    set unmet_ports {}
    dict for {name corners} $offsets {
      set window [lindex $windows [expr {[dict exists $port_registers $name] ? 0 : 1}]]
      set latest [tcl::mathfunc::max {*}[dict values $corners]]
      set earliest [tcl::mathfunc::min {*}[dict values $corners]]
      if {$latest <= $window && $earliest >= -$window} continue
      set inst [$block findInst $name]
      set chosen ""

      # late: the nearest delay buffer whose removal shrinks the worst excess below it
      if {$latest > $window} {
        set input [clock_input $inst]
        while {$input ne "NULL" && [$input getNet] ne "NULL"} {
          set driver [net_driver [$input getNet]]
          if {$driver eq ""} break
          set candidate [$driver getInst]
          if {[string match delaybuf_* [$candidate getName]]} {
            set key late,[$candidate getName]
            if {![dict exists $cones $key]} {
              set registers [cone_registers $candidate]
              set before [cone_excess $offsets $registers {ss 0 ff 0} $port_registers $windows]
              set after [cone_excess $offsets $registers $late_shift $port_registers $windows]
              dict set cones $key [expr {$after < $before - 1}]
            }
            if {[dict get $cones $key]} {
              set chosen $candidate
              break
            }
          }
          set input [clock_input $candidate]
        }
        if {$chosen ne ""} {
          dict set removal [$chosen getName] $chosen
        }

      # early: the highest clock pin whose registers can take one more buffer
      } else {
        while {1} {
          set input [clock_input $inst]
          if {$input eq "NULL" || [$input getNet] eq "NULL"} break
          set key early,[$inst getName]
          if {![dict exists $cones $key]} {
            dict set cones $key [cone_fits $offsets [cone_registers $inst] $early_shift $port_registers $windows]
          }
          if {![dict get $cones $key]} break
          set chosen $input
          set driver [net_driver [$input getNet]]
          if {$driver eq ""} break
          set inst [$driver getInst]
        }
        if {$chosen ne ""} {
          dict set pads [pin_name $chosen] [lmap iterm [clock_pins [$chosen getInst]] { pin_name $iterm }]
        }
      }
      if {$chosen eq ""} {
        lappend unmet $name
        if {[dict exists $port_registers $name]} { lappend unmet_ports $name }
      }
    }
    puts [format "round %d: %d delay buffers removed, %d clock buffers added, %d registers out of reach, %d of them on ports" \
      $round [dict size $removal] [dict size $pads] [llength $unmet] [llength $unmet_ports]]
    if {![dict size $removal] && ![dict size $pads]} break

    dict for {name inst} $removal {
      remove_clock_buffer $inst
    }
    estimate_parasitics -placement
    dict for {label loads} $pads {
      set pins [lmap load $loads { sta::find_pin $load }]
      lassign [lrange [[sta::sta_to_db_pin [lindex $pins 0]] getAvgXY] 1 2] x y
      insert_buffer -buffer_cell $pad_buffer -load_pins $pins -buffer_name clkpad_$pad_count \
        -net_name clkpad_net_$pad_count -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      incr pad_count
    }
    estimate_parasitics -placement
  }
  foreach name [lrange $unmet_ports 0 19] {
    puts "port register out of reach: $name [dict get $offsets $name]"
  }
  foreach inst [$block getInsts] {
    if {[string match clkpad_* [$inst getName]]} {
      [[$inst getFirstOutput] getNet] setSigType CLOCK
    }
  }

  # scan chains by clock leaf
  source [file join [file dirname [info script]] scan_restitch.tcl]

  # constraints with the tree built
  # Port budgets now count from the registers' mean arrival. The reference
  # register is picked when the SDC is read, so it is read once, on estimated
  # clock wires and after the branches are balanced.
  read_sdc $::env(SDC)
  estimate_parasitics -placement
}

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
if {$restart eq "repair"} {
  read_sdc $::env(SDC)
  estimate_parasitics -placement
}

set summary $reports/cts_summary.txt
file delete $summary
report_corners $summary "tree built, before repair"
if {$restart ne "repair"} { write_db $pnr_dir/8_2_tree_sdc.odb }

# CTS_STOP=tree ends the session here. The repair then runs in a session of
# its own on the saved database, because repair_design crashed (signal 11 in
# dbNetwork::net) in the session that had re-stitched the chains and swept
# the dead port buffers, and ran clean on the same database read afresh.
if {[info exists ::env(CTS_STOP)] && $::env(CTS_STOP) eq "tree"} { exit }

# timing repair
# Setup is fixed first at SS. Hold is then fixed at both corners with a small
# margin, since extracted parasitics move hold by a few ps. The tree's buffers
# are held for the repair. Left free, setup repair swapped the root buffer and
# two others to SLVT, which made every branch below the root 17 ps faster but
# not the ungated tree of clk, so its port registers ended 39 ps late. The
# gates stay free, because repair_design stops (RSZ-3006) where it would
# buffer the enable of a held gate.
set tree_cells {}
set frontier [list [[$block findBTerm clk] getNet] [[$block findBTerm pclk] getNet]]
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_register $inst] || [is_macro $inst] || [$inst getFirstOutput] eq "NULL"} continue
      set output [[$inst getFirstOutput] getNet]
      if {$output eq "NULL" || [lsearch -exact $tree_cells $inst] >= 0} continue
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend tree_cells $inst
        $inst setDoNotTouch 1
      }
      lappend next $output
    }
  }
  set frontier $next
}
puts "clock tree buffers held: [llength $tree_cells]"
repair_design
repair_timing -setup -setup_margin 5 -repair_tns 20 -skip_last_gasp -sequence unbuffer,vt_swap,sizeup,swap
repair_timing -hold -hold_margin 5 -allow_setup_violations
foreach inst $tree_cells {
  $inst setDoNotTouch 0
}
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
set worst 0
foreach pin [sta::all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}
puts $out [format "clock pin slew at most %.1f ps, at %s" $worst $worst_pin]
close $out
exec cat $summary
