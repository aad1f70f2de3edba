# Corner libraries, extraction and slack summary for the post-route ECO

set eco_dir [file dirname [file normalize [info script]]]

proc read_corner_libraries {corners} {
  global platform_dir macro_masters
  define_corners {*}$corners
  source $platform_dir/liberty_suppressions.tcl
  set lib_dir $platform_dir/lib/NLDM
  foreach corner $corners {
    set tag [string toupper $corner]
    foreach flavor {LVT RVT SLVT} {
      foreach lib [list AO_${flavor}_${tag}_nldm_211120.lib.gz INVBUF_${flavor}_${tag}_nldm_220122.lib.gz \
                       OA_${flavor}_${tag}_nldm_211120.lib.gz SEQ_${flavor}_${tag}_nldm_220123.lib \
                       SIMPLE_${flavor}_${tag}_nldm_211120.lib.gz] {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_$lib
      }
    }
    foreach master $macro_masters {
      read_liberty -corner $corner $lib_dir/$master.lib
    }
  }
}

# ASAP7 has one set of extraction rules, so every corner reads the same SPEF.
proc read_corner_spef {corners spef} {
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}

proc slack_lines {corners} {
  set lines {}
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    foreach side {max min} {
      lappend lines [format "%s %s wns %.2f tns %.2f" $corner $side \
        [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
    }
  }
  return $lines
}

# OpenRCX leaves marks in the database after which the detailed router no
# longer finds the pins in their guides, and they stay in a database written
# afterwards. Extraction therefore runs in a session of its own on the
# database as written, and the caller only reads the SPEF. It is read ahead
# of the SDC, whose port budgets pick their reference registers from the
# extracted clock arrivals. OpenRCX only reports a failed write, so the file
# is removed first and must exist afterwards.
proc extract {odb spef corners} {
  set ::env(ECO_ODB) $odb
  set ::env(ECO_SPEF) $spef
  file delete $spef
  exec openroad -no_init -exit -threads $::env(THREADS) [file join $::eco_dir eco_extract.tcl] \
    >@ stdout 2>@ stderr
  if {![file exists $spef]} { error "extraction of $odb wrote no SPEF" }
  read_corner_spef $corners $spef
}

proc report_corners {file title corners} {
  set out [open $file a]
  puts $out "== $title"
  puts $out [join [slack_lines $corners] \n]
  puts $out "hold endpoints below 0 ps: [dict size [lindex [failing_ends min 0] 0]]"
  set counts [vt_counts]
  puts $out [format "cells L %d R %d SL %d, SLVT share %.3f" [dict get $counts L] [dict get $counts R] \
    [dict get $counts SL] [slvt_share]]
  puts $out [format "elapsed %.1f min" [expr {([clock seconds] - $::start) / 60.0}]]
  close $out
}

proc note {file line} {
  set out [open $file a]
  puts $out $line
  close $out
  puts $line
}
