# SLVT share of the standard cells in a database
source [file join [file dirname [info script]] tt_libraries.tcl]
set odb $::env(ODB)
set max_share [expr {[info exists ::env(MAX_SHARE)] ? $::env(MAX_SHARE) : 0.25}]
need_file $odb
read_db $odb
set block [ord::get_db_block]

# Vt from the kit's cell names (_ASAP7_75t_L, _R, _SL). Cells without a
# Liberty model, such as taps, carry no logic and are left out.
set counts [dict create L 0 R 0 SL 0]
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} { continue }
  set name [$master getName]
  if {[get_lib_cells -quiet */$name] eq ""} { continue }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavor]} {
    lappend unknown $name
    continue
  }
  dict incr counts $flavor
}

if {[llength $unknown] > 0} {
  puts "FAIL cells of unknown Vt: [lsort -unique $unknown]"
  exit 1
}
set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
if {$total == 0} {
  puts "FAIL no standard cells in $odb"
  exit 1
}
set share [expr {double([dict get $counts SL]) / $total}]
puts [format "database            %s" $odb]
puts [format "cells               L %d  R %d  SL %d" [dict get $counts L] [dict get $counts R] [dict get $counts SL]]
puts [format "SLVT share          %.3f (at most %.2f)" $share $max_share]
if {$share > $max_share} {
  puts "FAIL SLVT share"
  exit 1
}
puts "PASS SLVT share"
