# The worst setup paths at SS of a database, one per endpoint, each with its cause
# Run as: ODB=... PARASITICS=placement|global_routing REPORT=... openroad -no_init -exit flow/path_causes.tcl
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $::env(THREADS)

# slow corner only
source $platform_dir/liberty_suppressions.tcl
set lib_dir $platform_dir/lib/NLDM
foreach flavor {LVT RVT SLVT} {
  foreach lib [list AO_${flavor}_SS_nldm_211120.lib.gz INVBUF_${flavor}_SS_nldm_220122.lib.gz \
                   OA_${flavor}_SS_nldm_211120.lib.gz SEQ_${flavor}_SS_nldm_220123.lib \
                   SIMPLE_${flavor}_SS_nldm_211120.lib.gz] {
    read_liberty $lib_dir/asap7sc7p5t_$lib
  }
}
foreach master $macro_masters {
  read_liberty $lib_dir/$master.lib
}
read_db $::env(ODB)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
if {$::env(PARASITICS) eq "global_routing"} {
  read_guides [file join [file dirname $::env(ODB)] route.guide]
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set count [expr {[info exists ::env(PATHS)] ? $::env(PATHS) : 50}]

# Every path end is read before the next query, which may free it.
set paths {}
foreach path_end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
  set slack [expr {[$path_end slack] * 1e12}]
  set skew [expr {[$path_end clk_skew] * 1e12}]
  set pins [lreverse [lmap pin [[$path_end path] pins] { get_full_name $pin }]]
  lappend paths [list $slack $skew [get_full_name [$path_end pin]] $pins]
}

set paths [lrange [lsort -real -index 0 $paths] 0 [expr {$count - 1}]]

proc arrival {name} {
  set pin [get_pins $name]
  set best ""
  foreach property {arrival_max_rise arrival_max_fall} {
    set value [get_property $pin $property]
    if {$value ne "" && ($best eq "" || $value > $best)} { set best $value }
  }
  return $best
}

# The cause is the first that holds: a clock gate's enable, a launch clock
# more than 50 ps later than the capture clock, wire delay over a third of the
# data path, else logic depth. Logic counts from the startpoint's output, so
# clock to output is not in it.
set out [open $::env(REPORT) w]
puts $out [format "%8s %7s %7s %7s %5s %7s  %-12s %s" slack skew logic wire cells fanout cause endpoint]
set causes {}
foreach entry $paths {
  lassign $entry slack skew end_name pins
  set wire 0.0
  set logic 0.0
  set cells 0
  set worst_fanout 0
  set previous ""
  # The clock pin of the startpoint is skipped, so the logic starts at its output.
  foreach name [lrange $pins 1 end] {
    if {[catch {get_pins $name} pin] || ![llength $pin]} continue
    set arrival [arrival $name]
    set output [expr {[get_property $pin direction] eq "output"}]
    if {$output} {
      incr cells
      set fanout [llength [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]]
      if {$fanout > $worst_fanout} { set worst_fanout $fanout }
    }
    if {$previous ne "" && $arrival ne ""} {
      if {$output} {
        set logic [expr {$logic + $arrival - $previous}]
      } else {
        set wire [expr {$wire + $arrival - $previous}]
      }
    }
    if {$arrival ne ""} { set previous $arrival }
  }
  set data [expr {$logic + $wire}]
  if {[string match */ENA $end_name] || [string match */GATE $end_name]} {
    set cause "clock gate"
  } elseif {$skew > 50} {
    set cause "skew"
  } elseif {$wire > $data / 3.0} {
    set cause "wire"
  } else {
    set cause "logic depth"
  }
  dict incr causes $cause
  puts $out [format "%8.1f %7.1f %7.1f %7.1f %5d %7d  %-12s %s" $slack $skew $logic $wire $cells $worst_fanout $cause $end_name]
}
puts $out "\ncauses:"
dict for {cause number} $causes { puts $out [format "%5d  %s" $number $cause] }
close $out
