# Clock tree cells held during repair after the tree

# Every buffer and inverter reached from the clock ports through buffers,
# inverters and clock gates. The walk ends at registers, latches and macros.
proc clock_tree_buffers {} {
  set block [ord::get_db_block]
  set found {}
  set visited {}
  set frontier {}
  foreach port {clk pclk} {
    lappend frontier [[$block findBTerm $port] getNet]
  }
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock] || [string match {*DFF*} $name] || [string match {SDF*} $name]
            || [string match {DHL*} $name] || [string match {DLL*} $name]} continue
        if {[dict exists $visited [$inst getName]]} continue
        dict set visited [$inst getName] 1
        set output [$inst getFirstOutput]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        if {[string match {BUF*} $name] || [string match {INV*} $name]} {
          dict set found [$inst getName] $inst
        }
        lappend next [$output getNet]
      }
    }
    set frontier $next
  }
  return [dict values $found]
}

proc hold_clock_tree {cells held} {
  foreach inst $cells {
    $inst setDoNotTouch $held
  }
}
