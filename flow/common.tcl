# Libraries and database loading shared by the flow stages
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $::env(THREADS)
set build_dir $::env(BUILD_DIR)

# slow corner timing views
source $platform_dir/liberty_suppressions.tcl
set lib_dir $platform_dir/lib/NLDM
foreach flavor {LVT RVT SLVT} {
  foreach lib [list AO_${flavor}_SS_nldm_211120.lib.gz INVBUF_${flavor}_SS_nldm_220122.lib.gz \
                   OA_${flavor}_SS_nldm_211120.lib.gz SEQ_${flavor}_SS_nldm_220123.lib \
                   SIMPLE_${flavor}_SS_nldm_211120.lib.gz] {
    read_liberty $lib_dir/asap7sc7p5t_$lib
  }
}
foreach master $macro_masters {
  read_liberty $lib_dir/$master.lib
}

# scan_en stays free of its case analysis in the flow, so repair sees its net.
set ::flow_scan_en_free 1

proc load_stage {odb} {
  read_db $::build_dir/$odb
  read_sdc $::env(SDC)
  source $::platform_dir/setRC.tcl
}

proc macro_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $::macro_masters} { lappend found $inst }
  }
  return $found
}
