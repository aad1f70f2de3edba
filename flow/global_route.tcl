# Global route, antenna check and post-route timing repair
source [file join [file dirname [info script]] settings.tcl]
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
read_db $pnr_dir/8_cts.odb
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# layers
# M1 carries only the cells' pins and rails. M8 and M9 belong to the top's
# grid, so nothing routes above M7.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer

# layer adjustments
# At placement M2 used 48% and M3 35% of their tracks while M5 to M7 stayed
# under 8%. M2 and M3 hold most of the pin access, so they give up more of
# their tracks and the long wires move up to the empty layers.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-$max_routing_layer 0.15

global_route -guide_file $pnr_dir/route.guide -congestion_iterations 30 \
  -congestion_report_file $reports/grt_congestion.rpt -verbose

# antennas
# The ASAP7 technology LEF has no antenna rules and the library no diode, so
# this check is expected to be empty and no repair can run.
check_antennas -report_file $reports/grt_antenna.txt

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
  close $out
}
set summary $reports/grt_summary.txt
file delete $summary
estimate_parasitics -global_routing
report_corners $summary "global route"

# repair on routed parasitics
# Only the paths that global routing moved past zero are touched. Setup repair
# keeps to sizing, Vt swaps and pin swaps, because with buffering and cloning in
# the sequence it made no progress in 13 minutes at this size. The tree's
# buffers are held, as in the tree stage, so that the balanced latencies and
# the port budgets stay as they are.
# The margins cover what extraction has been seen to add. In run
# signoff_second 59 pins passed the slew limit at global route and failed it
# extracted (by up to 7%), and hold at the scan links lost 12 to 17 ps.
# The resizer reroutes the nets it changes in an incremental session of its
# own. An outer session around the repair stopped a release run with GRT-0228
# (an edge usage of 65535) at its first setup move, so the outer session only
# covers the sweep and the legalization that follow.
source [file join [file dirname [info script]] clock_tree.tcl]
set tree_cells [clock_tree_buffers]
hold_clock_tree $tree_cells 1
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 3 -repair_tns 20 -skip_last_gasp -sequence unbuffer,vt_swap,sizeup,swap
repair_timing -hold -hold_margin 12 -allow_setup_violations
hold_clock_tree $tree_cells 0
global_route -start_incremental

# scan links across clock leaves
# A link whose two flops hang on different clock leaves shares no clock path
# below their branch point, so the clock estimate's error counts in full. In
# run signoff_third the only two hold misses extracted were such links (-4.0
# and -1.5 ps at FF), each about 15 ps under its global route figure, while a
# hold margin of 18 ps for every endpoint would have taken 10,827 endpoints.
# Each link under 18 ps gets a delay buffer at its scan input.
set links {}
foreach end [find_timing_paths -path_delay min -group_path_count 200000 -endpoint_path_count 1 -slack_max 18] {
  set capture [sta::sta_to_db_pin [$end pin]]
  if {$capture eq "NULL" || [[$capture getMTerm] getName] ne "SI"} continue
  set launch_clock ""
  foreach pin [[$end path] pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL" && [$iterm getInst] ne [$capture getInst] && [[$iterm getMTerm] getName] eq "CLK"
        && [string match {S[DE]F*} [[[$iterm getInst] getMaster] getName]]} {
      set launch_clock [$iterm getNet]
    }
  }
  if {$launch_clock eq "" || $launch_clock eq [[[$capture getInst] findITerm CLK] getNet]} continue
  lappend links [get_full_name [$end pin]] [sta::time_sta_ui [$end slack]]
}
set block [ord::get_db_block]
foreach {name slack} $links {
  set pin [get_pins $name]
  set location [[sta::sta_to_db_pin $pin] getAvgXY]
  set index [llength [$block getInsts]]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_full_name [$pin net]] -load_pins $pin \
    -location [list [ord::dbu_to_microns [lindex $location 1]] [ord::dbu_to_microns [lindex $location 2]]] \
    -buffer_name link_hold_$index -net_name link_hold_net_$index
}
puts "scan links across clock leaves under 18 ps: [expr {[llength $links] / 2}] buffered"

source [file join [file dirname [info script]] dead_logic.tcl]
puts "dead nets removed after repair: [sweep_dead_drivers [ord::get_db_block]]"
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file $reports/grt_congestion_incremental.rpt

estimate_parasitics -global_routing
report_corners $summary "after repair"
write_db $pnr_dir/9_grt.odb
write_guides $pnr_dir/route.guide

# reports
report_clock_skew -setup -digits 1 >> $summary
report_clock_skew -hold -digits 1 >> $summary
foreach corner {ss ff} {
  report_checks -scenes $corner -path_delay max -group_path_count 10 -format end > $reports/grt_setup_$corner.txt
  report_checks -scenes $corner -path_delay max -group_path_count 2 -fields {slew cap fanout} -digits 1 >> $reports/grt_setup_$corner.txt
  report_checks -scenes $corner -path_delay min -group_path_count 10 -format end > $reports/grt_hold_$corner.txt
  report_checks -scenes $corner -path_delay min -group_path_count 2 -fields {slew cap fanout} -digits 1 >> $reports/grt_hold_$corner.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/grt_electrical.txt
report_design_area
exec cat $summary
