# Post-route ECO, last part: the routed result extracted, hold by Vt and reports
set flow_dir [file dirname [info script]]
source [file join $flow_dir settings.tcl]
source [file join $flow_dir eco_vt.tcl]
source [file join $flow_dir eco_corners.tcl]
set_thread_count $::env(THREADS)
set pnr_dir $::env(PNR_DIR)
set reports $pnr_dir/reports

set corners {ss tt ff}
read_corner_libraries $corners

set ::flow_scan_en_free 1
set ::clock_tree_built 1
read_db $pnr_dir/10_eco_route.odb
source $platform_dir/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set block [ord::get_db_block]
set ::start [clock seconds]

extract $pnr_dir/10_eco_route.odb $pnr_dir/10_eco.spef $corners
read_sdc $::env(SDC)
set summary $reports/eco_summary.txt
report_corners $summary "after hold buffers and ECO route, extracted" $corners

# hold by Vt on the new wiring
# A swap keeps the wiring, so the SPEF stays valid for the final database.
# Margins as in the first part (ps).
set setup_margin 2
set hold_margin 3
set start_masters {}
foreach inst [$block getInsts] { dict set start_masters [$inst getName] [$inst getMaster] }
repair_hold_vt $setup_margin $hold_margin 4
lassign [restore_slew $start_masters $reports/eco_slew_scan.txt] slew_left slew_restored
note $summary "slew: $slew_restored drivers back to their starting master, $slew_left pins over"
lassign [speed_up_slew $reports/eco_slew_scan.txt $setup_margin $hold_margin] slew_left slew_faster
note $summary "slew: $slew_faster drivers on a faster flavor, $slew_left pins over"
report_corners $summary "after the last hold repair by Vt" $corners
write_db $pnr_dir/10_eco.odb

# reports
report_clock_skew -setup -digits 1 >> $summary
report_clock_skew -hold -digits 1 >> $summary
note $summary "== top paths, ss setup and ff hold"
report_checks -scenes ss -path_delay max -group_path_count 10 -format end >> $summary
report_checks -scenes ff -path_delay min -group_path_count 10 -format end >> $summary
foreach corner $corners {
  report_checks -scenes $corner -path_delay max -group_path_count 10 -format end > $reports/eco_setup_$corner.txt
  report_checks -scenes $corner -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $reports/eco_setup_$corner.txt
  report_checks -scenes $corner -path_delay min -group_path_count 10 -format end > $reports/eco_hold_$corner.txt
  report_checks -scenes $corner -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $reports/eco_hold_$corner.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical.txt
report_design_area
exec cat $summary
