# Start utilization of a floorplan: standard cells and macros over the core
source [file join [file dirname [info script]] tt_libraries.tcl]
set odb $::env(ODB)
set target [expr {[info exists ::env(TARGET)] ? $::env(TARGET) : 0.54}]
set tolerance [expr {[info exists ::env(TOLERANCE)] ? $::env(TOLERANCE) : 0.005}]
need_file $odb
read_db $odb
set block [ord::get_db_block]

# Taps and other cells without a Liberty model are not part of the netlist
# that the outline was sized for.
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[get_lib_cells -quiet */[$master getName]] ne ""} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$core_area <= 0 || $cell_area <= 0} {
  puts "FAIL no core or no cells in $odb"
  exit 1
}

set utilization [expr {($cell_area + $macro_area) / $core_area}]
puts [format "database            %s" $odb]
puts [format "standard cells      %.1f um2" $cell_area]
puts [format "macros              %.1f um2" $macro_area]
puts [format "core                %.1f um2" $core_area]
puts [format "start utilization   %.4f (%.2f within %.3f)" $utilization $target $tolerance]
if {abs($utilization - $target) > $tolerance} {
  puts "FAIL start utilization"
  exit 1
}
puts "PASS start utilization"
