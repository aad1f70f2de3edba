# Timing of the ECO's database in one sign-off mode at every corner
set flow_dir [file dirname [info script]]
source [file join $flow_dir settings.tcl]
source [file join $flow_dir eco_vt.tcl]
source [file join $flow_dir eco_corners.tcl]
set_thread_count $::env(THREADS)
set pnr_dir $::env(PNR_DIR)
set reports $pnr_dir/reports
set mode $::env(MODE)

# The mode's own SDC. The shift mode leaves scan_en free with its own budget,
# so it times the D, SI and scan_en paths.
set corners {ss tt ff}
read_corner_libraries $corners
set ::clock_tree_built 1
set title $mode
read_db $pnr_dir/10_eco.odb
read_corner_spef $corners $pnr_dir/10_eco.spef
read_sdc constraints/cahow_dfe_$mode.sdc

set summary $reports/eco_$mode.txt
set out [open $summary w]
puts $out "== $title"
puts $out [join [slack_lines $corners] \n]
foreach side {min max} {
  puts $out "$side endpoints below 0 ps: [dict size [lindex [failing_ends $side 0] 0]]"
}
close $out

foreach corner $corners {
  report_checks -scenes $corner -path_delay min -group_path_count 10 -format end > $reports/eco_${mode}_hold_$corner.txt
  report_checks -scenes $corner -path_delay min -group_path_count 2 -fields {slew cap fanout} -digits 1 >> $reports/eco_${mode}_hold_$corner.txt
}

# unclocked registers
check_setup -verbose -no_clock > $reports/eco_${mode}_unclocked.txt
set out [open $summary a]
set unclocked [open $reports/eco_${mode}_unclocked.txt]
puts $out "register clock pins without a clock: [llength [regexp -all -inline -line {/CLK$} [read $unclocked]]]"
close $unclocked
close $out
exec cat $summary
