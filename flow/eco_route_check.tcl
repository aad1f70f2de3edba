# ECO route: the router's checker in the windows around the ECO, in a session
# of its own. The router reads the database once per session, so a check in the
# routing session would see the database as it was when first read, not as the
# route leaves it or as the rules are set for the route.
#   ECO_CHECK_DB       database to check
#   ECO_CHECK_WINDOWS  one window a line, x0 y0 x1 y1 in database units
#   ECO_CHECK_OUT      report prefix: PREFIX_N.rpt for window N
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $::env(THREADS)
read_db $::env(ECO_CHECK_DB)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer
set in [open $::env(ECO_CHECK_WINDOWS)]
set index 0
while {[gets $in line] >= 0} {
  if {[string trim $line] eq ""} continue
  set file $::env(ECO_CHECK_OUT)_$index.rpt
  file delete $file
  drt::check_drc -box $line -output_file $file
  if {![file exists $file]} { error "eco_route_check: no report for window $line" }
  incr index
}
close $in
puts "eco_route_check: $index windows checked"
