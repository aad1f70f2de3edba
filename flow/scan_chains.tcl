# Scan chains stitched by location, one clock domain each

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# clock domain of a clock net, found through buffers, inverters and gates
proc clock_source {net} {
  global clock_source_of
  if {[info exists clock_source_of($net)]} { return $clock_source_of($net) }
  set source ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { set source [$bterm getName] }
  }
  if {$source eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        set input [$inst findITerm CLK]
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        set input [$inst findITerm A]
      } else {
        error "clock net [$net getName] is driven by [$inst getName] ($master)"
      }
      set source [clock_source [$input getNet]]
    }
  }
  set clock_source_of($net) $source
  return $source
}

# flops by domain
set flops {clk {} pclk {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set domain [clock_source [[$inst findITerm CLK] getNet]]
  if {![dict exists $flops $domain]} { error "[$inst getName] is clocked from '$domain'" }
  lassign [$inst getLocation] x y
  dict lappend flops $domain [list $inst $x $y]
}

set clk_chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  if {$chain ni $pclk_chains} { lappend clk_chains $chain }
}

# Each domain's flops are cut into bands by height, one band a chain from
# south to north, and each chain runs west to east toward the scan_out pins.
proc bands {members chains} {
  set members [lsort -integer -index 2 $members]
  set count [llength $members]
  set result {}
  set start 0
  set index 0
  foreach chain $chains {
    incr index
    set end [expr {($count * $index) / [llength $chains]}]
    dict set result $chain [lsort -integer -index 1 [lrange $members $start [expr {$end - 1}]]]
    set start $end
  }
  return $result
}
set chains [dict merge [bands [dict get $flops clk] $clk_chains] [bands [dict get $flops pclk] $pclk_chains]]

source [file join [file dirname [info script]] dead_logic.tcl]

# A chain never ends on a synchronizer's first stage, whose output must
# feed only the second stage.
proc is_first_stage {inst} { string match *stage1_reg* [$inst getName] }

set report [open $build_dir/reports/scan_chains.txt w]
puts $report [format "%-6s %-5s %6s  %-40s %s" chain clock flops first last]
dict for {chain members} $chains {
  set insts [lmap member $members { lindex $member 0 }]
  if {[llength $insts] > $scan_max_length} { error "chain $chain holds [llength $insts] flops" }
  if {![llength $insts]} { error "chain $chain is empty" }
  set last [expr {[llength $insts] - 1}]
  while {$last > 0 && [is_first_stage [lindex $insts $last]]} { incr last -1 }
  if {[is_first_stage [lindex $insts $last]]} { error "chain $chain holds only first stages" }
  set insts [concat [lreplace $insts $last $last] [list [lindex $insts $last]]]

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  foreach inst $insts {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
    set net [[$inst findITerm QN] getNet]
  }

  # The RTL ties scan_out low, so the port moves to the last flop's output
  # and its old tie and feedthrough buffer go.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  if {$old ne "NULL"} { remove_dead_driver $old }
  set domain [expr {$chain in $pclk_chains ? "pclk" : "clk"}]
  puts $report [format "%-6d %-5s %6d  %-40s %s" $chain $domain [llength $insts] \
    [[lindex $insts 0] getName] [[lindex $insts end] getName]]
}
puts $report "dead nets removed: [sweep_dead_drivers $block]"
close $report
