# ECO route: detailed routing of the nets that the hold buffers left without wires
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $::env(THREADS)
set pnr_dir $::env(PNR_DIR)
set reports $pnr_dir/reports

read_db $pnr_dir/10_eco_hold.odb
set block [ord::get_db_block]

# nets of the pins that stopped an earlier attempt with DRT-1231 lose their
# wiring and keep their guides (flow/eco_route.sh)
set stripped 0
if {[info exists ::env(ECO_ROUTE_STRIP)] && [file exists $::env(ECO_ROUTE_STRIP)]} {
  set in [open $::env(ECO_ROUTE_STRIP)]
  set done {}
  while {[gets $in line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [dict exists $done $line]} continue
    dict set done $line 1
    set slash [string last / $line]
    set inst [$block findInst [string range $line 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} { error "eco_route: no instance for pin $line" }
    set iterm [$inst findITerm [string range $line [expr {$slash + 1}] end]]
    if {$iterm eq "NULL"} { error "eco_route: no pin $line" }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr stripped
  }
  close $in
}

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
  puts $summary [format "ECO route: %d nets, %d of them stripped after DRT-1231, %d detailed route violations, %.1f min" \
    $open_nets $stripped $violations [expr {([clock seconds] - $start) / 60.0}]]
} else {
  puts $summary "ECO route: no open net"
}
close $summary

write_db $pnr_dir/10_eco_route.odb
