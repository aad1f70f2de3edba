# Utilization by region and a placement density map

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / $dbu}]
set core_y0 [expr {[$core yMin] / $dbu}]
set core_x1 [expr {[$core xMax] / $dbu}]
set core_y1 [expr {[$core yMax] / $dbu}]
set core_width [expr {$core_x1 - $core_x0}]
set middle_x0 [expr {$core_x0 + $west_fraction * $core_width}]
set east_x0 [expr {$middle_x0 + $middle_fraction * $core_width}]

proc overlap {a0 a1 b0 b1} { expr {max(0.0, min($a1, $b1) - max($a0, $b0))} }

# cell boxes and macro boxes
set cells {}
set macros {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set rect [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
  if {[[$inst getMaster] isBlock]} { lappend macros $rect } else { lappend cells $rect }
}

proc utilization {x0 y0 x1 y1} {
  set free [expr {($x1 - $x0) * ($y1 - $y0)}]
  foreach rect $::macros {
    lassign $rect a0 b0 a1 b1
    set free [expr {$free - [overlap $x0 $x1 $a0 $a1] * [overlap $y0 $y1 $b0 $b1]}]
  }
  set used 0.0
  foreach rect $::cells {
    lassign $rect a0 b0 a1 b1
    set used [expr {$used + [overlap $x0 $x1 $a0 $a1] * [overlap $y0 $y1 $b0 $b1]}]
  }
  if {$free <= 0} { return [list 0.0 0.0 0.0] }
  return [list $used $free [expr {$used / $free}]]
}

set report [open $build_dir/reports/place_utilization.txt w]
puts $report [format "%-12s %10s %10s %8s" region cells_um2 free_um2 util]
foreach {name x0 x1} [list west $core_x0 $middle_x0 middle $middle_x0 $east_x0 east $east_x0 $core_x1 core $core_x0 $core_x1] {
  lassign [utilization $x0 $core_y0 $x1 $core_y1] used free ratio
  puts $report [format "%-12s %10.1f %10.1f %8.3f" $name $used $free $ratio]
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lassign [utilization [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]] used free ratio
    puts $report [format "%-12s %10.1f %10.1f %8.3f" [$region getName] $used $free $ratio]
  }
}

# density map, 10 um bins, north at the top
# Each cell adds its area to the few bins it overlaps, so the map costs one pass
# over the cells (a pass over every cell for each bin took 10 minutes at
# 130,000 cells).
set bin 10.0
set rows 0
for {set y [expr {$core_y1 - $bin}]} {$y > $core_y0 - $bin} {set y [expr {$y - $bin}]} { incr rows }
set columns 0
for {set x $core_x0} {$x < $core_x1} {set x [expr {$x + $bin}]} { incr columns }
proc bin_rect {row column} {
  set y [expr {$::core_y1 - ($row + 1) * $::bin}]
  set x [expr {$::core_x0 + $column * $::bin}]
  return [list $x [expr {max($y, $::core_y0)}] [expr {min($x + $::bin, $::core_x1)}] [expr {$y + $::bin}]]
}
set used_map [lrepeat [expr {$rows * $columns}] 0.0]
foreach rect $cells {
  lassign $rect a0 b0 a1 b1
  set c0 [expr {max(0, int(floor(($a0 - $core_x0) / $bin)))}]
  set c1 [expr {min($columns - 1, int(floor(($a1 - $core_x0) / $bin)))}]
  set r0 [expr {max(0, int(floor(($core_y1 - $b1) / $bin)))}]
  set r1 [expr {min($rows - 1, int(floor(($core_y1 - $b0) / $bin)))}]
  for {set row $r0} {$row <= $r1} {incr row} {
    for {set column $c0} {$column <= $c1} {incr column} {
      lassign [bin_rect $row $column] x0 y0 x1 y1
      set index [expr {$row * $columns + $column}]
      lset used_map $index [expr {[lindex $used_map $index] + [overlap $x0 $x1 $a0 $a1] * [overlap $y0 $y1 $b0 $b1]}]
    }
  }
}
puts $report "\ndensity map (percent of free area, ${bin} um bins, north at the top)"
for {set row 0} {$row < $rows} {incr row} {
  set line ""
  for {set column 0} {$column < $columns} {incr column} {
    lassign [bin_rect $row $column] x0 y0 x1 y1
    set free [expr {($x1 - $x0) * ($y1 - $y0)}]
    foreach rect $macros {
      lassign $rect a0 b0 a1 b1
      set free [expr {$free - [overlap $x0 $x1 $a0 $a1] * [overlap $y0 $y1 $b0 $b1]}]
    }
    if {$free < 1.0} {
      append line "   M"
    } else {
      append line [format "%4.0f" [expr {100 * [lindex $used_map [expr {$row * $columns + $column}]] / $free}]]
    }
  }
  puts $report $line
}
close $report
puts [exec cat $build_dir/reports/place_utilization.txt]
