# GDS of a final DEF, by the flow's def2stream merge
#
# The platform's .lyt names only the technology LEF, by a path that KLayout
# reads relative to the DEF's folder; a DEF streamed from elsewhere loses its
# cells and vias with warnings only. So a .lyt is written beside the DEF that
# names the technology, cell and macro LEFs by absolute paths. The macros have LEF views only: their GDS
# cells stay empty, which the merge allows for fake.* and reports.
proc write_gds {pnr_dir name} {
  global platform_dir vt_flavors macro_masters
  set lefs [list $platform_dir/lef/asap7_tech_1x_201209.lef]
  foreach flavor $vt_flavors {
    lappend lefs $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  foreach master $macro_masters {
    lappend lefs $platform_dir/lef/$master.lef
  }
  set lyt $pnr_dir/klayout.lyt
  set in [open $platform_dir/KLayout/asap7.lyt]
  set template [read $in]
  close $in
  set entries {}
  foreach lef $lefs {
    append entries "<lef-files>[file normalize $lef]</lef-files>"
  }
  if {![regsub {<lef-files>[^<]*</lef-files>} $template $entries tech]} {
    error "no lef-files entry in the platform's .lyt"
  }
  set out [open $lyt w]
  puts -nonewline $out $tech
  close $out
  set gds_files {}
  foreach flavor $vt_flavors {
    lappend gds_files $platform_dir/gds/asap7sc7p5t_28_${flavor}_220121a.gds
  }
  set ::env(GDS_ALLOW_EMPTY) {fake.*}
  set log $pnr_dir/logs/${name}_gds.log
  set status [catch {
    exec klayout -zz -rd design_name=cahow_dfe -rd in_def=$pnr_dir/$name.def \
      -rd in_files=[join $gds_files] -rd seal_file= -rd out_file=$pnr_dir/$name.gds \
      -rd tech_file=$lyt -rd layer_map= -r $::env(FLOW_HOME)/util/def2stream.py \
      > $log 2>@1
  } message]
  # Any lost LEF macro, via or layer is an error, whatever the exit status.
  set lost [exec sh -c "grep -c -i -E 'not found|ERROR' $log || true"]
  set empty [exec sh -c "grep -c 'Matches GDS_ALLOW_EMPTY' $log || true"]
  puts "GDS: klayout status $status, $lost error or not-found lines, $empty macro cells left empty"
  if {$status || $lost != 0} {
    exec tail -20 $log >@ stdout
    error "GDS merge of $name failed (log $log)"
  }
}
