# Removal of buffers and ties that drive nothing

# A net that drives nothing any more loses its tie or buffer driver, and so
# on back up the chain.
proc remove_dead_driver {net} {
  if {[llength [$net getBTerms]]} return
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    if {![regexp {^(TIE|BUF|HB)} [[$inst getMaster] getName]]} continue
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs { remove_dead_driver $input }
  }
}

# Every signal net with no port and no load whose drivers are all buffers or
# ties. Names are collected first, since a removal can take other nets along.
proc sweep_dead_drivers {block} {
  set names {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [llength [$net getBTerms]]} continue
    set drivers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] || ![regexp {^(TIE|BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        set drivers 0
        break
      }
      incr drivers
    }
    if {$drivers} { lappend names [$net getName] }
  }
  set removed 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    remove_dead_driver $net
    incr removed
  }
  return $removed
}
