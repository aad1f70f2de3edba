# Hand-off views of the routed block at one corner (CORNER = ss, tt or ff)
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $::env(THREADS)
set pnr_dir $::env(PNR_DIR)
set corner $::env(CORNER)
set tags {ss SS tt TT ff FF}
if {![dict exists $tags $corner]} {
  error "CORNER is $corner, expected one of [dict keys $tags]"
}
set tag [dict get $tags $corner]

# input and output folders
# VIEWS_ODB and VIEWS_DIR point the stage at another database and folder.
# The abstract LEF is taken from the database's own folder.
set source_db $pnr_dir/11_final.odb
if {[info exists ::env(VIEWS_ODB)]} { set source_db $::env(VIEWS_ODB) }
set views_dir $pnr_dir/views
if {[info exists ::env(VIEWS_DIR)]} { set views_dir $::env(VIEWS_DIR) }
file mkdir $views_dir

# one corner's libraries
# Every view is written in a session of its own corner. With several corners
# loaded, the fast model takes the slow clock-to-output and hides hold at the
# top. The macros have a typical view only, used at every corner.
source $platform_dir/liberty_suppressions.tcl
set lib_dir $platform_dir/lib/NLDM
foreach flavor {LVT RVT SLVT} {
  foreach lib [list AO_${flavor}_${tag}_nldm_211120.lib.gz INVBUF_${flavor}_${tag}_nldm_220122.lib.gz \
                   OA_${flavor}_${tag}_nldm_211120.lib.gz SEQ_${flavor}_${tag}_nldm_220123.lib \
                   SIMPLE_${flavor}_${tag}_nldm_211120.lib.gz] {
    read_liberty $lib_dir/asap7sc7p5t_$lib
  }
}
foreach master $macro_masters {
  read_liberty $lib_dir/$master.lib
}

read_db $source_db

# parasitics
# The extraction rules hold a single RC model, so every corner extracts with
# model 0. VIEWS_PARASITICS=global_route takes the estimate from the global
# routes instead, for a database that has no detailed routing yet. Either way
# the SPEF is read back, so that the model is timed on the file handed off.
# write_spef only logs a note when nothing was extracted (an unrouted
# database), so the old file is removed first and read_spef then fails.
set spef $views_dir/cahow_dfe_$corner.spef
file delete $spef
set parasitics extract
if {[info exists ::env(VIEWS_PARASITICS)]} { set parasitics $::env(VIEWS_PARASITICS) }
if {$parasitics eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
} elseif {$parasitics eq "global_route"} {
  source $platform_dir/setRC.tcl
  estimate_parasitics -global_routing -spef_file $spef
} else {
  error "VIEWS_PARASITICS is $parasitics, expected extract or global_route"
}
read_spef $spef

# functional mode with the tree built
set ::clock_tree_built 1
read_sdc $::env(SDC)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# timing model
write_timing_model -library_name cahow_dfe_$corner -cell_name cahow_dfe $views_dir/cahow_dfe_$corner.lib

# constraints, netlist and abstract
# These do not depend on the corner, so only the slow session writes them.
# Fill and tap cells have no Liberty view and no signal pin, so they are
# left out of the netlist.
if {$corner eq "ss"} {
  write_sdc -no_timestamp $views_dir/cahow_dfe.sdc
  set physical_only {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        lappend physical_only [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_only $views_dir/cahow_dfe.v
  file copy -force [file join [file dirname $source_db] cahow_dfe.lef] $views_dir/cahow_dfe.lef
}
