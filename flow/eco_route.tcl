# ECO route: detailed routing of the nets that the hold buffers left without wires
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $::env(THREADS)
set pnr_dir $::env(PNR_DIR)
set reports $pnr_dir/reports

read_db $pnr_dir/10_eco_hold.odb
set block [ord::get_db_block]

set open_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} { incr open_nets }
}

# The router has no incremental mode. Its first iteration rips up and routes
# every net again, routed or not, so this takes about as long as the route
# stage and as much memory. The saved guides keep the untouched nets on their
# old paths.
set summary [open $reports/eco_summary.txt a]
if {$open_nets} {
  set start [clock seconds]
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer
  detailed_route -output_drc $reports/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
  set drc [open $reports/eco_route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $drc]]
  close $drc
  puts $summary [format "ECO route: %d nets, %d detailed route violations, %.1f min" $open_nets $violations \
    [expr {([clock seconds] - $start) / 60.0}]]
} else {
  puts $summary "ECO route: no open net"
}
close $summary

write_db $pnr_dir/10_eco_route.odb
