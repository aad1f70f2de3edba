# Typical-corner Liberty of the three Vt flavours and the SRAM macros
set platform_dir /opt/orfs/flow/platforms/asap7
if {[info exists ::env(FLOW_HOME)]} { set platform_dir $::env(FLOW_HOME)/platforms/asap7 }
set lib_dir $platform_dir/lib/NLDM

source $platform_dir/liberty_suppressions.tcl
foreach flavor {LVT RVT SLVT} {
  foreach lib [list AO_${flavor}_TT_nldm_211120.lib.gz INVBUF_${flavor}_TT_nldm_220122.lib.gz \
                   OA_${flavor}_TT_nldm_211120.lib.gz SEQ_${flavor}_TT_nldm_220123.lib \
                   SIMPLE_${flavor}_TT_nldm_211120.lib.gz] {
    read_liberty $lib_dir/asap7sc7p5t_$lib
  }
}

# The macro models exist for one corner only.
foreach master {fakeram_256x64 fakeregfile_128x64} {
  read_liberty $lib_dir/$master.lib
}

proc need_file {path} {
  if {![file exists $path]} {
    puts "FAIL missing file $path"
    exit 2
  }
}

proc captured {command} {
  sta::redirect_string_begin
  uplevel 1 $command
  return [sta::redirect_string_end]
}
