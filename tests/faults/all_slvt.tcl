# Damage a final database in place: every standard cell with an SLVT twin becomes SLVT
set odb $::env(ODB)
read_db $odb
set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_(L|R)$} $name {_ASAP7_75t_SL} twin]} continue
  set master [$db findMaster $twin]
  if {$master eq "NULL"} continue
  $inst swapMaster $master
  incr swapped
}
puts "cells swapped to SLVT: $swapped"
write_db $odb
