# Detailed route
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $::env(THREADS)
set pnr_dir $::env(PNR_DIR)
set reports $pnr_dir/reports
file mkdir $reports

read_db $pnr_dir/9_grt.odb
read_guides $pnr_dir/route.guide

# routing
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 -save_guide_updates -verbose 1

# antennas
# The technology LEF has no antenna rules and the library no diode, so the
# check is recorded and no repair follows.
check_antennas -report_file $reports/route_antenna.txt

write_db $pnr_dir/10_route.odb
