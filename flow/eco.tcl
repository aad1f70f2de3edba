# Post-route ECO: extracted timing, Vt recovery and hold buffers
set flow_dir [file dirname [info script]]
source [file join $flow_dir settings.tcl]
source [file join $flow_dir eco_vt.tcl]
source [file join $flow_dir eco_corners.tcl]
source [file join $flow_dir clock_tree.tcl]
set_thread_count $::env(THREADS)
set pnr_dir $::env(PNR_DIR)
set reports $pnr_dir/reports
file mkdir $reports

set corners {ss tt ff}
read_corner_libraries $corners

set ::flow_scan_en_free 1
set ::clock_tree_built 1
read_db $pnr_dir/10_route.odb
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set block [ord::get_db_block]
set ::start [clock seconds]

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
extract $pnr_dir/10_route.odb $pnr_dir/10_route.spef $corners
read_sdc $::env(SDC)

set summary $reports/eco_summary.txt
file delete $summary
report_corners $summary "routed and extracted, before the ECO" $corners
foreach corner $corners {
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
report_corners $summary "after Vt recovery" $corners

# setup and hold by Vt
# Our own swaps, checked against the SPEF. The resizer's Vt and sizing
# passes made SS TNS worse on this block.
repair_setup_vt $setup_margin $hold_margin 4
repair_hold_vt $setup_margin $hold_margin 8
repair_hold_clock_vt $setup_margin $hold_margin 256 $summary
lassign [restore_slew $start_masters $reports/eco_slew_scan.txt] slew_left slew_restored
note $summary "slew: $slew_restored drivers back to their starting master, $slew_left pins over"
lassign [speed_up_slew $reports/eco_slew_scan.txt $setup_margin $hold_margin] slew_left slew_faster
note $summary "slew: $slew_faster drivers on a faster flavor, $slew_left pins over"
report_corners $summary "after setup and hold repair by Vt" $corners

# hold buffers
# Hold misses that no Vt swap mends get delay buffers from the resizer.
# Every net it leaves alone keeps its extracted parasitics: the placement
# estimate is made first and the SPEF read over it, so that only the nets the
# resizer cuts or adds fall back to the estimate. On the first full layout the
# resizer worked on global route parasitics instead, saw 1,867 hold misses
# where extraction showed 225, and added 1,910 buffers. The tree's buffers
# are held, and setup keeps its margin.
# ECO_ROUTE=1 (the default) adds the buffers, and flow/eco_route.tcl routes
# their nets alone afterwards or stops the stage. ECO_ROUTE=0 skips this step
# and leaves the wiring as routed.
set hold_ends [dict size [lindex [failing_ends min $hold_margin] 0]]
set eco_route [expr {![info exists ::env(ECO_ROUTE)] || $::env(ECO_ROUTE) ne "0"}]
set added {}
set nets {}
if {$eco_route && $hold_ends} {
  estimate_parasitics -placement
  read_corner_spef $corners $pnr_dir/10_route.spef

  # The router tracks every change from here on, with the layer adjustments
  # of the global route stage.
  set_global_routing_layer_adjustment M2 0.45
  set_global_routing_layer_adjustment M3 0.35
  set_global_routing_layer_adjustment M4-$max_routing_layer 0.15
  global_route -start_incremental

  set placed {}
  foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [$inst getLocation] [$inst getPlacementStatus]]
  }
  # In a trial with a 5 ps margin one call left 8 endpoints short (a scan_in
  # 60 ps late kept three buffers), so the resizer is called again while the
  # worst hold slack stays under the margin and cells are still added.
  set tree_cells [clock_tree_buffers]
  hold_clock_tree $tree_cells 1
  for {set round 0} {$round < 4} {incr round} {
    set count [llength [$block getInsts]]
    repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
    if {[llength [$block getInsts]] == $count || [sta::time_sta_ui [sta::worst_slack_cmd min]] >= $hold_margin} break
  }
  hold_clock_tree $tree_cells 0

  # last hold misses
  # The resizer gives up on a few endpoints (RSZ-0064), so each of them gets
  # a buffer of its own in front of the failing pin, up to three deep. The
  # slowest buffer flavor adds the most delay for its size.
  for {set depth 0} {$depth < 3} {incr depth} {
    set left [lindex [failing_ends min 0] 0]
    if {![dict size $left]} break
    dict for {name slack} $left {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} continue
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || ![$iterm isInputSignal]} continue
      set location [$iterm getAvgXY]
      set index [llength [$block getInsts]]
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_full_name [$pin net]] -load_pins $pin \
        -location [list [ord::dbu_to_microns [lindex $location 1]] [ord::dbu_to_microns [lindex $location 2]]] \
        -buffer_name eco_hold_$index -net_name eco_hold_net_$index
    }
    note $summary [format "hold fallback %d: %d endpoints below 0 ps, worst %.2f ps" $depth [dict size $left] \
      [tcl::mathfunc::min {*}[dict values $left]]]
  }

  # legalize the new cells only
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
  report_corners $summary "after hold buffers, new nets estimated from placement" $corners

  # ECO route
  # Nets on new or moved cells lose their wiring, and the global router,
  # which has followed every change since the start, gives them new guides.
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
  global_connect
  global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
}
set unguided 0
dict for {name net} $nets {
  if {![llength [$net getGuides]]} { incr unguided }
}
note $summary "hold buffers (ECO_ROUTE $eco_route): [dict size $added] cells added for $hold_ends endpoints,\
[dict size $nets] nets to route again, $unguided of them without guides"
# the added cells, for the ECO route's windows
set out [open $reports/eco_added_cells.txt w]
dict for {name flag} $added { puts $out $name }
close $out

# The detailed route and the last timing run in sessions of their own, so
# that the router never shares its memory with the timer's parasitics.
global_connect
write_db $pnr_dir/10_eco_hold.odb
