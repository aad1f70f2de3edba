# Share of flops whose clock comes through an integrated clock gate
source [file join [file dirname [info script]] tt_libraries.tcl]
set odb $::env(ODB)
set min_share [expr {[info exists ::env(MIN_SHARE)] ? $::env(MIN_SHARE) : 0.85}]
need_file $odb
read_db $odb
set block [ord::get_db_block]

# cell roles from Liberty
# A flop or latch has a register clock pin. A clock gate has a clock pin that
# clocks no register of its own, and buffers and inverters are followed.
set roles [dict create]
foreach master_name [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  set cell [lindex [get_lib_cells -quiet */$master_name] 0]
  set role other
  set clock_pin ""
  set input_pin ""
  if {$cell ne ""} {
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      set role repeater
    }
    foreach pin [get_lib_pins -of_objects $cell] {
      set name [get_property $pin name]
      if {[get_property $pin direction] eq "input"} { set input_pin $name }
      if {[get_property $pin is_register_clock]} {
        set role register
        set clock_pin $name
      } elseif {[get_property $pin is_clock] && $role eq "other"} {
        set role gate
      }
    }
  }
  if {[[[$block getDb] findMaster $master_name] isBlock]} { set role macro }
  dict set roles $master_name [list $role $clock_pin $input_pin]
}

proc clock_source {net} {
  global roles
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL" || $net eq ""} { return floating }
    if {[llength [$net getBTerms]] > 0} { return port }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} { return floating }
    set inst [$driver getInst]
    lassign [dict get $roles [[$inst getMaster] getName]] role clock_pin input_pin
    if {$role eq "gate"} { return gate }
    if {$role ne "repeater"} { return logic }
    set net [[$inst findITerm $input_pin] getNet]
  }
  return loop
}

set flops 0
set gated 0
set sources [dict create]
foreach inst [$block getInsts] {
  lassign [dict get $roles [[$inst getMaster] getName]] role clock_pin input_pin
  if {$role ne "register"} { continue }
  incr flops
  set source [clock_source [[$inst findITerm $clock_pin] getNet]]
  dict incr sources $source
  if {$source eq "gate"} { incr gated }
}

if {$flops == 0} {
  puts "FAIL no flops found in $odb"
  exit 1
}
set share [expr {double($gated) / $flops}]
puts [format "database            %s" $odb]
puts [format "flops               %d" $flops]
dict for {source count} $sources { puts [format "clocked from %-6s %d" $source $count] }
puts [format "gated flop share    %.3f (at least %.2f)" $share $min_share]
if {$share < $min_share} {
  puts "FAIL gated flop share"
  exit 1
}
puts "PASS gated flop share"
