# Vt swaps by slack for the post-route ECO
# The kit draws every cell in L, R and SL with one outline and one set of pin
# shapes, so a swap between flavors leaves the wiring and its parasitics valid.

namespace eval eco_vt {
  variable twins {}
  variable modelled {}
}

proc vt_flavor {name} {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavor]} { return $flavor }
  return ""
}

proc has_liberty {name} {
  upvar #0 ::eco_vt::modelled modelled
  if {![dict exists $modelled $name]} {
    dict set modelled $name [expr {[get_lib_cells -quiet */$name] ne ""}]
  }
  return [dict get $modelled $name]
}

# same cell in another flavor, or NULL
proc vt_twin {master flavor} {
  upvar #0 ::eco_vt::twins twins
  set key [$master getName],$flavor
  if {![dict exists $twins $key]} {
    regsub {_(L|R|SL)$} [$master getName] _$flavor name
    set twin [[ord::get_db] findMaster $name]
    if {$twin ne "NULL" && ([$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]
                            || ![has_liberty $name])} {
      set twin NULL
    }
    dict set twins $key $twin
  }
  return [dict get $twins $key]
}

# Counted as scripts/check_slvt_share.tcl counts them: standard cells with a
# Liberty model only, so taps and fill stay out.
proc vt_counts {} {
  set counts [dict create L 0 R 0 SL 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set name [$master getName]
    set flavor [vt_flavor $name]
    if {$flavor eq "" || ![has_liberty $name]} continue
    dict incr counts $flavor
  }
  return $counts
}

proc slvt_share {} {
  set counts [vt_counts]
  return [expr {double([dict get $counts SL]) / ([dict get $counts L] + [dict get $counts R] + [dict get $counts SL])}]
}

# clock network
# The recovery and the hold and setup swaps leave every cell on a clock net
# at its master, so the tree's latencies and the port budgets read with the
# SDC stay as they are. Only the capture-clock step below moves clock cells,
# and only on small branches of the tree.
proc clock_tree_instances {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] { dict set found [[$iterm getInst] getName] 1 }
  }
  foreach pin [sta::all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst ne "NULL"} { dict set found [$inst getName] 1 }
  }
  return $found
}

proc pin_slack {pin side} {
  set slack [sta::pin_property $pin slack_$side]
  if {![string is double -strict $slack]} { return 1e6 }
  return $slack
}

# Worst setup slack over a cell's outputs (ps), with the cell's db handle
proc output_slacks {exclude} {
  set found {}
  foreach inst [sta::network_leaf_instances] {
    set db_inst [sta::sta_to_db_inst $inst]
    if {$db_inst eq "NULL" || [dict exists $exclude [$db_inst getName]] || [$db_inst isDoNotTouch]} continue
    set worst 1e6
    set clocked 0
    set pins [$inst pin_iterator]
    while {[$pins has_next]} {
      set pin [$pins next]
      if {[sta::pin_direction $pin] ne "output"} continue
      if {[sta::is_clock $pin]} { set clocked 1 }
      set worst [expr {min($worst, [pin_slack $pin max])}]
    }
    $pins finish
    if {!$clocked} { lappend found [list $db_inst $worst] }
  }
  return $found
}

# Endpoints below the margin, as endpoint name to slack (ps). With a list
# from before, also the cells on each path that is worse than it was, and
# the loads of its nets, read at once because the next search frees the paths.
proc failing_ends {side margin {before {}} {tolerance 0.01}} {
  set slacks {}
  set worse {}
  foreach end [find_timing_paths -path_delay $side -group_path_count 200000 -endpoint_path_count 1 \
                 -slack_max $margin] {
    set name [get_full_name [$end pin]]
    set slack [sta::time_sta_ui [$end slack]]
    if {[dict exists $slacks $name] && $slack >= [dict get $slacks $name]} continue
    dict set slacks $name $slack
    if {$before eq ""} continue
    if {[dict exists $before $name] && $slack >= [dict get $before $name] - $tolerance} {
      dict unset worse $name
      continue
    }
    dict set worse $name [path_cells $end]
  }
  return [list $slacks $worse]
}

proc path_cells {end} {
  set found {}
  foreach pin [[$end path] pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst ne "NULL"} { dict set found [$inst getName] 1 }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || ![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach load [$net getITerms] { dict set found [[$load getInst] getName] 1 }
  }
  return [dict keys $found]
}

# swaps with a guard
# changes: cell name to new master. Every cell on a path that ends up worse
# than before the swap (below the margin, or below its own slack where it
# already failed) goes back to its old master, and the check repeats until no
# path is worse. Returns the cells that were swapped back.
proc guarded_swap {changes setup_margin hold_margin} {
  set block [ord::get_db_block]
  set setup_before [lindex [failing_ends max $setup_margin] 0]
  set hold_before [lindex [failing_ends min $hold_margin] 0]
  set old {}
  dict for {name master} $changes {
    set inst [$block findInst $name]
    dict set old $name [$inst getMaster]
    $inst swapMaster $master
  }

  set reverted {}
  for {set pass 0} {$pass < 20} {incr pass} {
    set worse [dict merge [lindex [failing_ends max $setup_margin $setup_before] 1] \
                          [lindex [failing_ends min $hold_margin $hold_before] 1]]
    if {![dict size $worse]} break
    set back {}
    dict for {end cells} $worse {
      foreach name $cells {
        if {[dict exists $old $name] && ![dict exists $reverted $name]} { dict set back $name 1 }
      }
    }
    if {![dict size $back]} {
      puts "eco_vt: [dict size $worse] paths worse with no swapped cell on them, first [lindex [dict keys $worse] 0]"
      break
    }
    foreach name [dict keys $back] {
      [$block findInst $name] swapMaster [dict get $old $name]
      dict set reverted $name 1
    }
  }
  return [dict keys $reverted]
}

# Vt recovery
# SLVT cells go to LVT once their outputs have at least the step's setup
# slack, and to RVT with rvt_slack or more. The thresholds fall step by step
# until the share reaches the target. A cell swapped back once is left alone.
proc recover_vt {target thresholds rvt_slack setup_margin hold_margin log} {
  set kept {}
  set exclude [clock_tree_instances]
  foreach threshold $thresholds {
    set share [slvt_share]
    if {$share <= $target} break
    set changes {}
    foreach entry [output_slacks $exclude] {
      lassign $entry inst slack
      set master [$inst getMaster]
      if {[vt_flavor [$master getName]] ne "SL" || $slack < $threshold} continue
      set flavor [expr {$slack >= $rvt_slack ? "R" : "L"}]
      set twin [vt_twin $master $flavor]
      if {$twin eq "NULL" && $flavor eq "R"} { set twin [vt_twin $master L] }
      if {$twin eq "NULL"} continue
      dict set changes [$inst getName] $twin
    }
    set reverted [guarded_swap $changes $setup_margin $hold_margin]
    foreach name $reverted { dict set exclude $name 1 }
    set line [format "vt step %5.1f ps: swapped %d, back %d, SLVT share %.3f, ss setup wns %.2f tns %.2f, hold wns %.2f" \
      $threshold [dict size $changes] [llength $reverted] [slvt_share] \
      [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene ss] max]] \
      [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    puts $line
    lappend kept $line
  }
  set out [open $log a]
  puts $out [join $kept \n]
  close $out
}

# hold by Vt
# On each failing hold path the data cell with the most setup slack moves one
# flavor slower (SL to L, L to R), provided its setup slack covers the
# shortfall twice over. Setup is guarded as in the recovery.
proc repair_hold_vt {setup_margin hold_margin rounds} {
  set exclude [clock_tree_instances]
  for {set round 0} {$round < $rounds} {incr round} {
    set failing {}
    foreach end [find_timing_paths -path_delay min -group_path_count 200000 -endpoint_path_count 1 \
                   -slack_max $hold_margin] {
      set outputs {}
      foreach pin [[$end path] pins] {
        if {![sta::is_clock $pin] && [sta::pin_direction $pin] eq "output"} { lappend outputs $pin }
      }
      lappend failing [list [expr {$hold_margin - [sta::time_sta_ui [$end slack]]}] $outputs]
    }
    set changes {}
    foreach entry $failing {
      lassign $entry need outputs
      set best ""
      foreach pin $outputs {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {$inst eq "NULL" || [dict exists $exclude [$inst getName]] || [dict exists $changes [$inst getName]]} continue
        set slower [dict get {SL L L R R {} {} {}} [vt_flavor [[$inst getMaster] getName]]]
        if {$slower eq ""} continue
        set twin [vt_twin [$inst getMaster] $slower]
        if {$twin eq "NULL"} continue
        set slack [pin_slack $pin max]
        if {$slack < $setup_margin + 2 * $need} continue
        if {$best eq "" || $slack > [lindex $best 2]} { set best [list [$inst getName] $twin $slack] }
      }
      if {$best ne ""} { dict set changes [lindex $best 0] [lindex $best 1] }
    }
    if {![llength $failing] || ![dict size $changes]} break
    set reverted [guarded_swap $changes $setup_margin $hold_margin]
    foreach name $reverted { dict set exclude $name 1 }
    puts [format "hold vt round %d: failing %d, swapped %d, back %d, hold wns %.2f" $round [llength $failing] \
      [dict size $changes] [llength $reverted] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  }
}

# setup by Vt
# Every cell on a failing setup path moves one flavor faster (R to L, L to
# SL). Hold is guarded as in the recovery, and a failing path may not get
# worse through the larger input loads.
proc repair_setup_vt {setup_margin hold_margin rounds} {
  set exclude [clock_tree_instances]
  for {set round 0} {$round < $rounds} {incr round} {
    set failing {}
    foreach end [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 \
                   -slack_max $setup_margin] {
      set outputs {}
      foreach pin [[$end path] pins] {
        if {![sta::is_clock $pin] && [sta::pin_direction $pin] eq "output"} { lappend outputs $pin }
      }
      lappend failing $outputs
    }
    set changes {}
    foreach outputs $failing {
      foreach pin $outputs {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {$inst eq "NULL" || [dict exists $exclude [$inst getName]]} continue
        set faster [dict get {R L L SL SL {} {} {}} [vt_flavor [[$inst getMaster] getName]]]
        if {$faster eq ""} continue
        set twin [vt_twin [$inst getMaster] $faster]
        if {$twin ne "NULL"} { dict set changes [$inst getName] $twin }
      }
    }
    if {![llength $failing] || ![dict size $changes]} break
    set reverted [guarded_swap $changes $setup_margin $hold_margin]
    foreach name $reverted { dict set exclude $name 1 }
    puts [format "setup vt round %d: failing %d, swapped %d, back %d, ss setup wns %.2f tns %.2f" $round \
      [llength $failing] [dict size $changes] [llength $reverted] \
      [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene ss] max]]]
  }
}

# slew after the swaps
# A slower flavor drives a weaker edge. Every slew miss whose driver left
# its starting master in this ECO gets that master back, until none is left.
proc slew_misses {file} {
  report_check_types -max_slew -violators > $file
  set pins {}
  set in [open $file]
  foreach line [split [read $in] \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} { dict set pins $pin 1 }
  }
  close $in
  return [dict keys $pins]
}

proc pin_driver {name} {
  set block [ord::get_db_block]
  set split [string last / $name]
  set inst_name [string range $name 0 [expr {$split - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]] }
  if {$inst eq "NULL"} { return "" }
  set iterm [$inst findITerm [string range $name [expr {$split + 1}] end]]
  if {$iterm eq "NULL"} { return "" }
  if {[$iterm isOutputSignal]} { return $inst }
  set net [$iterm getNet]
  if {$net eq "NULL"} { return "" }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return "" }
  return [$driver getInst]
}

proc restore_slew {start_masters file} {
  set total 0
  for {set round 0} {$round < 5} {incr round} {
    set misses [slew_misses $file]
    set restored 0
    foreach pin $misses {
      set inst [pin_driver $pin]
      if {$inst eq "" || ![dict exists $start_masters [$inst getName]]} continue
      set master [dict get $start_masters [$inst getName]]
      if {$master eq [$inst getMaster]} continue
      $inst swapMaster $master
      incr restored
    }
    puts [format "slew round %d: %d pins over, %d drivers back to their starting master" $round [llength $misses] $restored]
    incr total $restored
    if {!$restored} break
  }
  return [list [llength [slew_misses $file]] $total]
}

# A miss that is left gets a faster flavor on its driver, one step at a
# time (R to L, L to SL). Routed wires keep their loads, so only the drive
# can change without a new route. Each round is guarded like any other swap.
proc faster_flavor {flavor} {
  return [dict get {R L L SL SL ""} $flavor]
}

proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 1 }
  }
  return 0
}

# Flops may take a faster flavor here, since their clock pins load the tree
# alike in every flavor. Cells that drive a clock net keep their master.
proc speed_up_slew {file setup_margin hold_margin} {
  set total 0
  for {set round 0} {$round < 3} {incr round} {
    set changes {}
    foreach pin [slew_misses $file] {
      set inst [pin_driver $pin]
      if {$inst eq "" || [drives_clock $inst] || [$inst isDoNotTouch] || [string match ICG* [[$inst getMaster] getName]]} continue
      set faster [faster_flavor [vt_flavor [[$inst getMaster] getName]]]
      if {$faster eq ""} continue
      set twin [vt_twin [$inst getMaster] $faster]
      if {$twin ne "NULL"} { dict set changes [$inst getName] $twin }
    }
    if {![dict size $changes]} break
    set reverted [guarded_swap $changes $setup_margin $hold_margin]
    set kept [expr {[dict size $changes] - [llength $reverted]}]
    puts [format "slew speed-up round %d: %d drivers faster, %d back" $round $kept [llength $reverted]]
    incr total $kept
    if {!$kept} break
  }
  return [list [llength [slew_misses $file]] $total]
}

# hold by Vt on the capture clock
# Where every data cell of a failing hold path is RVT already, the capture
# clock can arrive earlier instead: the buffers, inverters and clock gates on
# the clock path of the capturing register move one flavor faster (L to SL),
# from the register upwards, one cell at a time. Only cells whose clock cone
# holds at most max_sinks registers are tried, so the trunk and the port
# registers' branches keep their masters. A swap stays if it raises the worst
# hold slack at FF and leaves the worst hold slack of every corner no lower
# and setup at SS no lower than the margin or its value before; otherwise it
# goes back. The wiring is kept, as for every Vt swap.
namespace eval eco_vt { variable sinks {} }

proc clock_cone_registers {net} {
  upvar #0 ::eco_vt::sinks sinks
  set key [$net getName]
  if {[dict exists $sinks $key]} { return [dict get $sinks $key] }
  dict set sinks $key 0
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB|ICG|CKINV)} $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { incr count [clock_cone_registers [$out getNet]] }
      }
    } else {
      incr count
    }
  }
  dict set sinks $key $count
  return $count
}

proc clock_driver_chain {inst} {
  set chain {}
  set iterm ""
  foreach it [$inst getITerms] {
    if {[$it isInputSignal] && [$it getNet] ne "NULL" && [[$it getNet] getSigType] eq "CLOCK"} { set iterm $it }
  }
  for {set level 0} {$iterm ne "" && $level < 40} {incr level} {
    set net [$iterm getNet]
    set driver ""
    foreach it [$net getITerms] { if {[$it isOutputSignal]} { set driver $it } }
    if {$driver eq ""} break
    set cell [$driver getInst]
    if {![regexp {^(BUF|INV|HB|ICG|CKINV)} [[$cell getMaster] getName]]} break
    lappend chain [list $cell $net]
    set iterm ""
    foreach it [$cell getITerms] {
      if {[$it isInputSignal] && [$it getNet] ne "NULL" && [[$it getNet] getSigType] eq "CLOCK"} { set iterm $it }
    }
  }
  return $chain
}

proc hold_state {} {
  set worst 1e6
  foreach corner {ss tt ff} {
    dict set state $corner [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]
  }
  dict set state setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]]
  return $state
}

proc repair_hold_clock_vt {setup_margin hold_margin max_sinks log} {
  set block [ord::get_db_block]
  set tried {}
  set kept 0
  set back 0
  for {set round 0} {$round < 4} {incr round} {
    set ends [lindex [failing_ends min $hold_margin] 0]
    if {![dict size $ends]} break
    set candidates {}
    dict for {name slack} $ends {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} continue
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst eq "NULL"} continue
      foreach entry [clock_driver_chain $inst] {
        lassign $entry cell net
        if {[dict exists $tried [$cell getName]]} continue
        set out ""
        foreach it [$cell getITerms] { if {[$it isOutputSignal]} { set out [$it getNet] } }
        if {$out eq "" || $out eq "NULL" || [clock_cone_registers $out] > $max_sinks} break
        if {[vt_flavor [[$cell getMaster] getName]] ne "L"} continue
        if {[lsearch -exact $candidates $cell] < 0} { lappend candidates $cell }
      }
    }
    if {![llength $candidates]} break
    foreach cell $candidates {
      dict set tried [$cell getName] 1
      set twin [vt_twin [$cell getMaster] SL]
      if {$twin eq "NULL"} continue
      set before [hold_state]
      set old [$cell getMaster]
      $cell swapMaster $twin
      set after [hold_state]
      set ok [expr {[dict get $after ff] > [dict get $before ff] + 0.01
                    && [dict get $after setup] >= min([dict get $before setup], $setup_margin)}]
      foreach corner {ss tt ff} {
        if {[dict get $after $corner] < min([dict get $before $corner], $hold_margin)} { set ok 0 }
      }
      if {$ok} {
        incr kept
        puts [format "clock vt: %s to SL, ff hold %.2f to %.2f, ss setup %.2f" [$cell getName] \
          [dict get $before ff] [dict get $after ff] [dict get $after setup]]
      } else {
        $cell swapMaster $old
        incr back
      }
    }
  }
  note $log "hold by Vt on the capture clock: $kept clock cells to SL, $back tried and put back"
}
