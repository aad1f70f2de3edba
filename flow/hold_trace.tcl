# Hold buffers of a database by endpoint kind, unit and clock branch, at FF
# Run as: ODB=... REPORT=... openroad -no_init -exit flow/hold_trace.tcl
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $::env(THREADS)

# fast corner only
source $platform_dir/liberty_suppressions.tcl
set lib_dir $platform_dir/lib/NLDM
foreach flavor {LVT RVT SLVT} {
  foreach lib [list AO_${flavor}_FF_nldm_211120.lib.gz INVBUF_${flavor}_FF_nldm_220122.lib.gz \
                   OA_${flavor}_FF_nldm_211120.lib.gz SEQ_${flavor}_FF_nldm_220123.lib \
                   SIMPLE_${flavor}_FF_nldm_211120.lib.gz] {
    read_liberty $lib_dir/asap7sc7p5t_$lib
  }
}
foreach master $macro_masters {
  read_liberty $lib_dir/$master.lib
}
read_db $::env(ODB)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC)
set block [ord::get_db_block]

# clock branch of a register: the nearest clock gate above it, else the port
proc branch {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[$net getBTerms] ne ""} { return [[lindex [$net getBTerms] 0] getName] }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "undriven" }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} { return [$inst getName] }
    set net "NULL"
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && ![[$input getNet] isSpecial]} {
        set net [$input getNet]
        break
      }
    }
  }
  return "undriven"
}

proc clock_iterm {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} { return "" }
  set inst [$iterm getInst]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK clk rclk wclk}} { return $iterm }
  }
  return ""
}

proc unit_of {name} {
  set parts [lrange [split $name /] 0 end-2]
  if {![llength $parts]} { return "top" }
  return [join [lrange $parts 0 1] /]
}

# trace
set by_kind {}
set by_unit {}
set by_pair {}
set skews {}
set total 0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue
  incr total
  set name [$inst getName]
  set input [lindex [get_pins -of_objects [get_cells $name] -filter "direction == input"] 0]
  set ends [find_timing_paths -through $input -path_delay min -group_path_count 1]
  if {![llength $ends]} {
    dict incr by_kind unconstrained
    continue
  }
  set path_end [lindex $ends 0]
  set end_pin [get_full_name [$path_end pin]]
  set start_pin [lindex [[$path_end path] pins] 0]
  set kind [file tail $end_pin]
  if {[string match {*\[*} $kind]} { set kind [regsub {\[.*} $kind {}] }
  dict incr by_kind $kind
  dict incr by_unit [unit_of $end_pin]
  set launch [clock_iterm $start_pin]
  set capture [clock_iterm [$path_end pin]]
  set pair "[expr {$launch eq "" ? "port" : [branch $launch]}] -> [expr {$capture eq "" ? "port" : [branch $capture]}]"
  dict incr by_pair $pair
  dict lappend skews $pair [expr {[$path_end clk_skew] * 1e12}]
}

# report
set out [open $::env(REPORT) w]
puts $out "hold buffers: $total (cells named hold*), worst FF hold path through each, placement parasitics"
puts $out "\n== by endpoint pin"
foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $by_kind] { puts $out [format "%7d  %s" $count $key] }
puts $out "\n== by endpoint unit"
foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $by_unit] { puts $out [format "%7d  %s" $count $key] }
puts $out "\n== by launch and capture branch (30 largest), mean clock skew of their paths"
set shown 0
foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $by_pair] {
  if {[incr shown] > 30} break
  set values [dict get $skews $key]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts $out [format "%7d  %7.1f ps  %s" $count $mean $key]
}
close $out
