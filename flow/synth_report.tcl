# Cell count, area, Vt mix and gated flops of the synthesized netlist
source [file join [file dirname [info script]] common.tcl]
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor $vt_flavors {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
read_verilog $build_dir/synth.v
link_design cahow_dfe

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
array set count {total 0 buffer 0 tie 0 flop 0 gate 0 macro 0 logic 0}
array set area {total 0.0 buffer 0.0 tie 0.0 flop 0.0 gate 0.0 macro 0.0 logic 0.0}
array set vt_count {L 0 R 0 SL 0}
set unit_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set cell_area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[regexp {^(BUF|HB)} $name]} {
    set kind buffer
  } elseif {[string match TIE* $name]} {
    set kind tie
  } elseif {[string match ICG* $name]} {
    set kind gate
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $name]} {
    set kind flop
  } else {
    set kind logic
  }
  incr count($kind)
  set unit [join [lrange [split [$inst getName] /] 0 1] /]
  if {[llength [split [$inst getName] /]] < 3} { set unit [lindex [split [$inst getName] /] 0] }
  if {$kind ne "macro"} { dict incr unit_cells $unit }
  set area($kind) [expr {$area($kind) + $cell_area}]
  if {$kind ne "macro"} {
    incr count(total)
    set area(total) [expr {$area(total) + $cell_area}]
    regexp {_ASAP7_75t_([A-Z]+)$} $name -> vt
    incr vt_count($vt)
  }
}

# A flop counts as gated when an ICG lies on its clock path.
proc gated {net} {
  global gated_net
  if {[info exists gated_net($net)]} { return $gated_net($net) }
  set result 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    if {[string match ICG* $name]} {
      set result 1
    } elseif {[regexp {^(BUF|INV|HB)} $name]} {
      set result [gated [[$inst findITerm A] getNet]]
    }
  }
  set gated_net($net) $result
  return $result
}
set gated_flops 0
foreach inst [$block getInsts] {
  if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
  incr gated_flops [gated [[$inst findITerm CLK] getNet]]
}

set logic_cells [expr {$count(total) - $count(buffer) - $count(tie)}]
set report [open $build_dir/reports/synth.txt w]
puts $report [format "%-28s %8s %12s" kind cells area_um2]
foreach kind {logic flop gate buffer tie} {
  puts $report [format "%-28s %8d %12.1f" $kind $count($kind) $area($kind)]
}
puts $report [format "%-28s %8d %12.1f" "standard cells" $count(total) $area(total)]
puts $report [format "%-28s %8d %12.1f" "macros" $count(macro) $area(macro)]
puts $report [format "%-28s %8d" "cells without buffers, ties" $logic_cells]
puts $report [format "%-28s %8.3f" "gated flop share" [expr {$count(flop) ? double($gated_flops) / $count(flop) : 0}]]
puts $report [format "%-28s L %d  R %d  SL %d (SLVT %.1f%%)" "Vt mix" $vt_count(L) $vt_count(R) $vt_count(SL) \
  [expr {100.0 * $vt_count(SL) / max(1, $count(total))}]]
puts $report "\ncells by unit"
foreach {unit cells} [lsort -stride 2 -index 1 -integer -decreasing $unit_cells] {
  if {$cells >= 100} { puts $report [format "%-40s %8d" $unit $cells] }
}
close $report
