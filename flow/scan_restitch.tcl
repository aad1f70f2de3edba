# Scan chains stitched again by clock leaf, once the tree is built

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] dead_logic.tcl]

# clock port behind a leaf net
proc leaf_clock {net} {
  global leaf_clock_of
  set name [$net getName]
  if {[info exists leaf_clock_of($name)]} { return $leaf_clock_of($name) }
  set clock ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { set clock [$bterm getName] }
  }
  if {$clock eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
      set clock [leaf_clock [$input getNet]]
    }
  }
  set leaf_clock_of($name) $clock
  return $clock
}

# leaf clusters
# Every net that drives scan flop clock pins is a leaf, whether a sink
# cluster's buffer, a clock gate or a pad buffer of the balancing drives it.
set members {clk {} pclk {}}
set leaf_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  set clock [leaf_clock $net]
  if {![dict exists $members $clock]} { error "[$inst getName] is clocked from '$clock'" }
  dict lappend leaf_flops [$net getName] $inst
}
dict for {name insts} $leaf_flops {
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $insts]
  set center [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  set clock [leaf_clock [$block findNet $name]]
  foreach inst $insts {
    lassign [$inst getLocation] x y
    dict lappend members $clock [list $inst $name {*}$center $x $y]
  }
}

# chain ends
# The port buffers stay. Each chain starts on the net behind its scan_in
# buffer, and the scan_out buffer is moved to the new last flop.
proc pin_center {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set heads {}
set tails {}
set pins {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set head [$scan_in getNet]
  foreach iterm [$head getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set head [[$inst getFirstOutput] getNet]
    }
  }
  dict set heads $chain $head
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tail $scan_out
  foreach iterm [[$scan_out getNet] getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
      set tail [[$iterm getInst] findITerm A]
    }
  }
  dict set tails $chain $tail
  dict set pins $chain [pin_center $scan_out]
}

# scan taps
# Placement repair put some scan inputs behind a buffer of their own, off a
# net that is critical for setup. The flop's new successor goes on that same
# branch, since setup repair after the tree does not buffer.
proc scan_source {net} {
  set tap $net
  while {![llength [$net getBTerms]]} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {[string match SDFH* $master]} { return [list [$driver getName] $tap] }
    if {![regexp {^(BUF|HB)} $master]} break
    set net [[$driver findITerm A] getNet]
  }
  return {}
}
set taps {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set taps [dict merge $taps [scan_source [[$inst findITerm SI] getNet]]]
  }
}
dict for {chain tail} $tails {
  set taps [dict merge $taps [scan_source [$tail getNet]]]
}

# chain regions
# Each domain's flops are cut in two again and again across the longer side,
# sorted by their leaf's center, until every chain has its own region. Only
# the leaf on a cut is split, so the chains stay within one flop of each other.
proc cut_regions {flops chains} {
  if {[llength $chains] == 1} { return [dict create [lindex $chains 0] $flops] }
  set xs [lmap flop $flops { lindex $flop 2 }]
  set ys [lmap flop $flops { lindex $flop 3 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set flops [lsort -integer -index [expr {4 + $axis}] $flops]
  set flops [lsort -index 1 $flops]
  set flops [lsort -integer -index [expr {2 + $axis}] $flops]
  set half [expr {[llength $chains] / 2}]
  set split [expr {([llength $flops] * $half) / [llength $chains]}]
  return [dict merge \
    [cut_regions [lrange $flops 0 [expr {$split - 1}]] [lrange $chains 0 [expr {$half - 1}]]] \
    [cut_regions [lrange $flops $split end] [lrange $chains $half end]]]
}
proc by_pin_x {pins a b} {
  expr {[lindex [dict get $pins $a] 0] - [lindex [dict get $pins $b] 0]}
}
set clk_chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  if {$chain ni $pclk_chains} { lappend clk_chains $chain }
}
set clk_chains [lsort -command [list by_pin_x $pins] $clk_chains]
set regions [dict merge [cut_regions [dict get $members clk] $clk_chains] \
  [cut_regions [dict get $members pclk] $pclk_chains]]

# leaf arrival in ps at each corner, from one flop of the leaf
set leaf_arrival {}
foreach clock {clk pclk} {
  lassign [::clock_arrival::measure $clock] name arrivals means
  dict for {pin corners} $arrivals {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {![dict exists $leaf_flops [$net getName]]} continue
    dict set leaf_arrival [$net getName] [dict map {corner time} $corners { expr {$time * 1e12} }]
  }
}

# order
# Each chain is built backwards from its scan_out pin, so that the last
# flop's net, which also carries logic, does not run across the core to the
# port. Leaves follow each other nearest first, and so do the flops inside a
# leaf. A leaf clocked earlier than the one after it counts 10 um farther
# away for each ps, since that link would need hold buffers.
set late_weight 10.0
proc lateness {from to} {
  global leaf_arrival
  if {$to eq "" || ![dict exists $leaf_arrival $from] || ![dict exists $leaf_arrival $to]} { return 0 }
  set late 0
  dict for {corner time} [dict get $leaf_arrival $to] {
    set late [expr {max($late, $time - [dict get $leaf_arrival $from $corner])}]
  }
  return $late
}
proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}
proc nearest_order {flops start} {
  set order {}
  set here $start
  while {[llength $flops]} {
    set best 0
    set best_distance ""
    set index 0
    foreach flop $flops {
      set gap [distance $here [lrange $flop 4 5]]
      if {$best_distance eq "" || $gap < $best_distance} {
        set best $index
        set best_distance $gap
      }
      incr index
    }
    set flop [lindex $flops $best]
    lappend order $flop
    set here [lrange $flop 4 5]
    set flops [lreplace $flops $best $best]
  }
  return $order
}
proc is_first_stage {inst} { string match *stage1_reg* [$inst getName] }

set report [open $reports/scan_restitch.txt w]
puts $report [format "%-6s %-5s %6s %6s %9s %9s  %s" chain clock flops leaves "wire um" "link um" last]
set links 0
set shared 0
set tapped 0
dict for {chain flops} $regions {
  if {[llength $flops] > $scan_max_length} { error "chain $chain holds [llength $flops] flops" }
  if {![llength $flops]} { error "chain $chain is empty" }
  set groups {}
  foreach flop $flops {
    dict lappend groups [lindex $flop 1] $flop
  }
  set here [dict get $pins $chain]
  set current ""
  set order {}
  while {[dict size $groups]} {
    set best ""
    dict for {leaf group} $groups {
      set penalty [expr {$late_weight * [lateness $leaf $current] * $dbu}]
      foreach flop $group {
        set cost [expr {[distance $here [lrange $flop 4 5]] + $penalty}]
        if {$best eq "" || $cost < $best_cost} {
          set best $leaf
          set best_cost $cost
        }
      }
    }
    set part [nearest_order [dict get $groups $best] $here]
    set order [concat [lreverse $part] $order]
    set here [lrange [lindex $part end] 4 5]
    set current $best
    dict unset groups $best
  }

  # A chain never ends on a synchronizer's first stage, whose output must
  # feed only the second stage.
  set last [expr {[llength $order] - 1}]
  while {$last > 0 && [is_first_stage [lindex $order $last 0]]} { incr last -1 }
  if {[is_first_stage [lindex $order $last 0]]} { error "chain $chain holds only first stages" }
  set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

  # stitch
  set net [dict get $heads $chain]
  set wire 0
  set longest 0
  set previous ""
  foreach flop $order {
    set inst [lindex $flop 0]
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
    set net [[$inst findITerm QN] getNet]
    if {[dict exists $taps [$inst getName]] && [dict get $taps [$inst getName]] ne $net} {
      set net [dict get $taps [$inst getName]]
      incr tapped
    }
    if {$previous ne ""} {
      set step [distance [lrange $previous 4 5] [lrange $flop 4 5]]
      set wire [expr {$wire + $step}]
      set longest [expr {max($longest, $step)}]
      incr links
      if {[lindex $previous 1] eq [lindex $flop 1]} { incr shared }
    }
    set previous $flop
  }
  set tail [dict get $tails $chain]
  if {[$tail getNet] ne $net} {
    $tail disconnect
    $tail connect $net
  }
  set leaves [llength [lsort -unique [lmap flop $order { lindex $flop 1 }]]]
  set domain [expr {$chain in $pclk_chains ? "pclk" : "clk"}]
  puts $report [format "%-6d %-5s %6d %6d %9.0f %9.1f  %s" $chain $domain [llength $order] $leaves \
    [expr {$wire / double($dbu)}] [expr {$longest / double($dbu)}] [[lindex $order end 0] getName]]
}
puts $report "links within one leaf: $shared of $links"
puts $report "flops on a tap of placement repair: $tapped"
puts $report "dead nets removed: [sweep_dead_drivers $block]"
close $report
