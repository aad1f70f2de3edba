# Global placement, scan stitching, design repair and legalization
source [file join [file dirname [info script]] common.tcl]
load_stage 6_scan.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer

# transmit strips
# The placer diverges on a fenced group that it cannot spread, so during
# global placement R1 and R2 are seeded in rows under their pins and held,
# and a hard blockage stands in for each fence. The fences come back for
# legalization.
proc pin_x {net} {
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  return ""
}
proc target_x {inst box} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set x [pin_x $net]
    if {$x ne ""} { return $x }
    if {![$iterm isOutputSignal]} continue
    foreach load [$net getITerms] {
      if {![$load isInputSignal] || [llength [[$load getInst] getITerms]] > 4} continue
      foreach out [[$load getInst] getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [pin_x [$out getNet]] ne ""} { return [pin_x [$out getNet]] }
      }
    }
  }
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}
proc seed {insts box north} {
  set block [ord::get_db_block]
  set row_height [expr {round($::row_height * [$block getDbUnitsPerMicron])}]
  set width 0
  set members {}
  foreach inst $insts {
    incr width [[$inst getMaster] getWidth]
    lappend members [list $inst [target_x $inst $box]]
  }
  set rows [expr {min(int([$box getDY] / $row_height), int(ceil(1.25 * $width / double([$box getDX]))) + 1)}]
  set index 0
  foreach member [lsort -integer -index 1 $members] {
    lassign $member inst target
    set row [expr {$index % $rows}]
    set y [expr {$north ? [$box yMax] - ($row + 1) * $row_height : [$box yMin] + $row * $row_height}]
    set cell_width [[$inst getMaster] getWidth]
    $inst setLocation [expr {max([$box xMin], min([$box xMax] - $cell_width, $target - $cell_width / 2))}] $y
    $inst setPlacementStatus FIRM
    incr index
  }
}
set block [ord::get_db_block]
set fences {}
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set insts {}
  foreach group [$region getGroups] {
    lappend insts {*}[$group getInsts]
    odb::dbGroup_destroy $group
  }
  seed $insts $box [expr {[$box yMax] == [[$block getCoreArea] yMax]}]
  lappend fences [list [$region getName] $rect $insts [odb::dbBlockage_create $block {*}$rect]]
  odb::dbRegion_destroy $region
}

# global placement
global_placement -timing_driven -routability_driven -density $place_density

foreach fence $fences {
  lassign $fence name rect insts blockage
  odb::dbBlockage_destroy $blockage
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}$rect
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
    $inst setPlacementStatus PLACED
  }
}
write_db $build_dir/7_1_gplace.odb

# scan chains
source [file join [file dirname [info script]] scan_chains.tcl]

# repair and legalization
repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_L/H
# port buffers
# Every data port gets a buffer of its own next to its pin, so that the
# block's port timing and loads do not depend on the logic behind it.
buffer_ports -inputs -outputs
estimate_parasitics -placement
# fanout
# In run signoff_third a placement buffer drove 104 mixer loads: its slew was
# under the limit at placement and global route and 449 ps extracted, and the
# decimator's step fanned out to 109 loads behind one BUFx24. A data net is
# split at 64 loads, here only, so the SDC that signoff reads keeps no fanout
# limit.
set_max_fanout 64 [current_design]
repair_design

# setup repair
# The alignment buffer's slot decode leaves synthesis with weak drives on
# long wires, about 80 ps short at placement. Sizing, Vt swaps and a few
# buffers close it here in under a minute, ahead of the tree.
# The margin of 20 ps is kept for the tree and routing: in run signoff_third
# the worst path went from +1.6 ps at placement to -16.9 ps after the tree.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
repair_timing -setup -setup_margin 20 -repair_tns 100 -sequence unbuffer,sizeup,swap,buffer,vt_swap

# dead drivers after repair
# Rebuffering can leave a buffer whose output net lost its last load. Left
# until after routing, its removal strands a stub of its input net's wire,
# which the first full layout showed as four M1 minimum-area errors.
puts "dead nets removed after repair: [sweep_dead_drivers $block]"
detailed_placement
check_placement -verbose

# Tie cells and repair buffers come after the grid's global_connect.
global_connect
write_db $build_dir/7_place.odb

# timing at the slow corner
estimate_parasitics -placement
set reports $build_dir/reports
report_tns > $reports/place_timing.txt
report_wns >> $reports/place_timing.txt
report_worst_slack -max >> $reports/place_timing.txt
report_worst_slack -min >> $reports/place_timing.txt
report_checks -path_delay max -group_path_count 20 -format end >> $reports/place_timing.txt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $reports/place_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/place_timing.txt
report_design_area >> $reports/place_timing.txt

# utilization by region and density map
source [file join [file dirname [info script]] density.tcl]

# congestion estimate
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $grt_layer_adjustment
global_route -allow_congestion -congestion_report_file $reports/place_congestion.rpt -verbose
write_def $build_dir/7_place.def
