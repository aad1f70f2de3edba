# Fill, final database, hand-off views and GDS
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $::env(THREADS)
set pnr_dir $::env(PNR_DIR)
set reports $pnr_dir/reports
file mkdir $reports

read_db $pnr_dir/10_eco.odb

# dead drivers
# Placement leaves a buffer from a tie on a net named after each scan_out
# port, with no load, which a written netlist would tie to the port.
source [file join [file dirname [info script]] dead_logic.tcl]
puts "dead nets removed: [sweep_dead_drivers [ord::get_db_block]]"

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
# The platform's .lyt names the technology LEF relative to the DEF, so
# KLayout runs in the DEF's folder with the platform linked there. Streamed
# from any other folder, the signal vias are lost with a warning only.
set platform_link $pnr_dir/platforms
if {![file exists $platform_link]} {
  file link -symbolic $platform_link [file dirname $platform_dir]
}
set gds_files {}
foreach flavor {L R SL} {
  lappend gds_files $platform_dir/gds/asap7sc7p5t_28_${flavor}_220121a.gds
}
set here [pwd]
cd $pnr_dir
exec klayout -zz -rd design_name=cahow_dfe -rd in_def=11_final.def -rd in_files=[join $gds_files] \
  -rd seal_file= -rd out_file=11_final.gds -rd tech_file=$platform_dir/KLayout/asap7.lyt \
  -rd layer_map= -rd allow_empty=fake.* -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
cd $here

# layout picture
set picture [open $pnr_dir/picture.py w]
puts $picture {import pya
view = pya.LayoutView()
view.load_layout(gds, True)
view.max_hier()
view.zoom_fit()
view.save_image(png, 900, 570)}
close $picture
exec klayout -zz -rd gds=$pnr_dir/11_final.gds -rd png=$reports/11_final.png -r $pnr_dir/picture.py >@ stdout 2>@ stderr
