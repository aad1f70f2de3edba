# Floorplan: the frozen outline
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
read_sdc $::env(SDC)

# start utilization
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# frozen outline
# The outline was sized at RTL freeze for 54% start utilization at 1.6:1,
# in whole rows and sites, from that netlist's area. Later netlists keep it,
# and the start utilization check shows how far they drift.
set rows $core_rows
set sites $core_sites
set core_height [expr {$rows * $row_height}]
set core_width [expr {$sites * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set report [open $build_dir/reports/floorplan.txt w]
puts $report [format "standard cell area   %10.1f um2" $cell_area]
puts $report [format "macro area           %10.1f um2" $macro_area]
puts $report [format "core                 %7.3f x %7.3f um (%d rows, %d sites)" $core_width $core_height $rows $sites]
puts $report [format "die                  %7.3f x %7.3f um" $die_width $die_height]
puts $report [format "start utilization    %10.4f" [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $report [format "aspect ratio         %10.4f" [expr {$core_width / $core_height}]]
close $report
puts [exec cat $build_dir/reports/floorplan.txt]

write_db $build_dir/2_floorplan.odb
