# Post-route ECO: extracted timing, Vt recovery and the last timing repair
set flow_dir [file dirname [info script]]
source [file join $flow_dir settings.tcl]
source [file join $flow_dir eco_vt.tcl]
set_thread_count $::env(THREADS)
set pnr_dir $::env(PNR_DIR)
set reports $pnr_dir/reports
file mkdir $reports

# slow and fast corners
define_corners ss ff
source $platform_dir/liberty_suppressions.tcl
set lib_dir $platform_dir/lib/NLDM
foreach {corner tag} {ss SS ff FF} {
  foreach flavor {LVT RVT SLVT} {
    foreach lib [list AO_${flavor}_${tag}_nldm_211120.lib.gz INVBUF_${flavor}_${tag}_nldm_220122.lib.gz \
                     OA_${flavor}_${tag}_nldm_211120.lib.gz SEQ_${flavor}_${tag}_nldm_220123.lib \
                     SIMPLE_${flavor}_${tag}_nldm_211120.lib.gz] {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_$lib
    }
  }
  foreach master $macro_masters {
    read_liberty -corner $corner $lib_dir/$master.lib
  }
}

set ::flow_scan_en_free 1
set ::clock_tree_built 1
read_db $pnr_dir/10_route.odb
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set block [ord::get_db_block]
set start [clock seconds]

# routed wires
# Extraction sees detailed wiring only, and a net without it would be timed
# on its pin loads alone, so the stage stops on any such net.
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}
if {[llength $unrouted]} {
  error "[llength $unrouted] nets have no detailed wiring, first [lrange $unrouted 0 4]"
}

# extraction
# OpenRCX leaves marks in the database after which the detailed router no
# longer finds the pins in their guides, and they stay in a database written
# afterwards. Extraction therefore runs in a session of its own on the
# database as written, and this one only reads the SPEF. ASAP7 has one set of
# rules, so both corners read the same file. It is read ahead of the SDC,
# whose port budgets pick their reference registers from the extracted clock
# arrivals. OpenRCX only reports a failed write, so the file is removed first
# and must exist afterwards.
proc extract {odb spef} {
  set ::env(ECO_ODB) $odb
  set ::env(ECO_SPEF) $spef
  file delete $spef
  exec openroad -no_init -exit -threads $::env(THREADS) [file join $::flow_dir eco_extract.tcl] >@ stdout 2>@ stderr
  if {![file exists $spef]} { error "extraction of $odb wrote no SPEF" }
  read_spef -corner ss $spef
  read_spef -corner ff $spef
}
extract $pnr_dir/10_route.odb $pnr_dir/10_route.spef
read_sdc $::env(SDC)

proc report_corners {file title} {
  set out [open $file a]
  puts $out "== $title"
  foreach corner {ss ff} {
    set scene [sta::find_scene $corner]
    foreach side {max min} {
      puts $out [format "%s %s wns %.2f tns %.2f" $corner $side \
        [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
    }
  }
  set counts [vt_counts]
  puts $out [format "cells L %d R %d SL %d, SLVT share %.3f" [dict get $counts L] [dict get $counts R] \
    [dict get $counts SL] [slvt_share]]
  puts $out [format "elapsed %.1f min" [expr {([clock seconds] - $::start) / 60.0}]]
  close $out
}
set summary $reports/eco_summary.txt
file delete $summary
report_corners $summary "routed and extracted, before the ECO"
foreach corner {ss ff} {
  report_checks -scenes $corner -path_delay max -group_path_count 10 -format end > $reports/eco_before_setup_$corner.txt
  report_checks -scenes $corner -path_delay min -group_path_count 10 -format end > $reports/eco_before_hold_$corner.txt
}

# margins (ps)
# Setup keeps 2 ps and hold 3 ps above zero. Paths that already fail may not
# get worse.
set setup_margin 2
set hold_margin 3

# Vt recovery
# The share must reach 0.25. We go on to 0.22, so that the setup repair
# below can move cells of failing paths back to SLVT. Slack of 150 ps and
# more takes RVT.
set start_masters {}
foreach inst [$block getInsts] { dict set start_masters [$inst getName] [$inst getMaster] }
recover_vt 0.22 {250 150 100 70 50 35 25 18 12 8 5} 150 $setup_margin $hold_margin $summary
report_corners $summary "after Vt recovery"

# setup and hold by Vt
# The resizer is left out here. With extracted parasitics it sizes on wire
# load models (EST-0027), and on this block its Vt and sizing passes made SS
# TNS worse, so the swaps are our own and checked against the SPEF.
repair_setup_vt $setup_margin $hold_margin 4
repair_hold_vt $setup_margin $hold_margin 8
lassign [restore_slew $start_masters $reports/eco_slew_scan.txt] slew_left slew_restored
set out [open $summary a]
puts $out "slew: $slew_restored drivers back to their starting master, $slew_left pins over"
close $out
report_corners $summary "after setup and hold repair by Vt"

# hold buffers and ECO route
# Only hold misses that no Vt swap can mend get buffers. The resizer places
# them on global route parasitics. Every other placed cell is held in place
# while they are legalized, and the nets on new or moved cells lose their
# wiring and are routed again before the block is extracted afresh.
# The route is off unless ECO_ROUTE is 1. On the first full layout the
# resizer saw 1,867 hold misses on global route parasitics where extraction
# showed 225, added 1,910 buffers, and the incremental global route stopped
# on congestion (GRT-0116), so the remaining hold misses stand open instead.
set eco_route [expr {[info exists ::env(ECO_ROUTE)] && $::env(ECO_ROUTE) eq "1"}]
if {$eco_route && [sta::time_sta_ui [sta::worst_slack_cmd min]] < 0} {
  set placed {}
  foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [$inst getLocation] [$inst getPlacementStatus]]
  }
  global_route -start_incremental
  estimate_parasitics -global_routing
  repair_timing -hold -hold_margin 5

  set added {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed $name]} {
      dict set added $name 1
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name]} { $inst setPlacementStatus [lindex [dict get $placed $name] 1] }
  }
  check_placement -verbose

  set nets {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $added $name] && [$inst getLocation] eq [lindex [dict get $placed $name] 0]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  set out [open $summary a]
  puts $out "hold buffers: [dict size $added] cells added, [dict size $nets] nets routed again"
  close $out
  global_connect
  global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
  if {[dict size $nets]} {
    detailed_route -output_drc $reports/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
  }
  global_connect
  write_db $pnr_dir/10_eco.odb
  extract $pnr_dir/10_eco.odb $pnr_dir/10_eco.spef
  report_corners $summary "after hold buffers and ECO route"
} else {
  set out [open $summary a]
  puts $out [format "no ECO route (ECO_ROUTE %s): FF hold wns %.2f ps after the Vt swaps, no cell added" \
    [expr {$eco_route ? 1 : 0}] [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ff] min]]]
  close $out
  global_connect
  write_db $pnr_dir/10_eco.odb
}

# reports
report_clock_skew -setup -digits 1 >> $summary
report_clock_skew -hold -digits 1 >> $summary
set out [open $summary a]
puts $out "== top paths, ss setup and ff hold"
close $out
report_checks -scenes ss -path_delay max -group_path_count 10 -format end >> $summary
report_checks -scenes ff -path_delay min -group_path_count 10 -format end >> $summary
report_checks -scenes ss -path_delay max -group_path_count 10 -format end > $reports/eco_setup_ss.txt
report_checks -scenes ss -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $reports/eco_setup_ss.txt
report_checks -scenes ff -path_delay min -group_path_count 10 -format end > $reports/eco_hold_ff.txt
report_checks -scenes ff -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $reports/eco_hold_ff.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical.txt
report_design_area
exec cat $summary
