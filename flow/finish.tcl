# Fill, final database, hand-off views and GDS
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $::env(THREADS)
set pnr_dir $::env(PNR_DIR)
set reports $pnr_dir/reports
file mkdir $reports

read_db $pnr_dir/10_eco.odb

# dead drivers
# The stages before routing remove every buffer and tie that drives nothing.
# One found here is removed too, but its input net keeps a stub of wire where
# the pin was, which the routing check then reports, so the count is printed.
source [file join [file dirname [info script]] dead_logic.tcl]
puts "dead nets removed after routing: [sweep_dead_drivers [ord::get_db_block]]"

# fill
set fill_cells {}
foreach flavor {L R SL} {
  lappend fill_cells FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $fill_cells
global_connect
check_placement

# final views
# The database and DEF are written before anything else reads the wiring.
write_db $pnr_dir/11_final.odb
write_def $pnr_dir/11_final.def
write_verilog $pnr_dir/11_final.v
write_verilog -include_pwr_gnd $pnr_dir/11_final_power.v
write_abstract_lef -bloat_occupied_layers $pnr_dir/cahow_dfe.lef

# GDS
source [file join [file dirname [info script]] gds.tcl]
write_gds $pnr_dir 11_final

# layout picture, from the GDS
exec klayout -zz -rd gds=$pnr_dir/11_final.gds -rd lyp=$platform_dir/KLayout/asap7.lyp \
  -rd png=$reports/11_final.png -r [file join [file dirname [info script]] gds_picture.py] >@ stdout 2>@ stderr
