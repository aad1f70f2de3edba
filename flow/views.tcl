# Hand-off views of the routed block, one corner (CORNER) or mode (MODE) a session
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $::env(THREADS)
set pnr_dir $::env(PNR_DIR)
set constraints_dir [file normalize [file join [file dirname [info script]] .. constraints]]

# corner or mode
# A MODE session writes that mode's constraints at SS and reads the SS SPEF
# that the ss session wrote, so it runs after that session.
set corner ss
if {[info exists ::env(CORNER)]} { set corner $::env(CORNER) }
set mode ""
if {[info exists ::env(MODE)]} { set mode $::env(MODE) }
set tags {ss SS tt TT ff FF}
if {![dict exists $tags $corner]} {
  error "CORNER is $corner, expected one of [dict keys $tags]"
}
if {$mode ni {"" func shift}} {
  error "MODE is $mode, expected func or shift"
}
if {$mode ne "" && $corner ne "ss"} {
  error "the $mode constraints are written at ss only"
}
set tag [dict get $tags $corner]

# input and output folders
# VIEWS_ODB and VIEWS_DIR point the stage at another database and folder.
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

# mode constraints
# The mode's own SDC is read as the flow reads it, then written back by the
# timer, so that every variable, loop and helper is resolved and the file
# loads alone. The port delays are placed on the reference pin that the SDC
# picks at the mean clock arrival of this session's SS timing.
set spef $views_dir/cahow_dfe_$corner.spef
if {$mode ne ""} {
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $constraints_dir/cahow_dfe_$mode.sdc
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  write_sdc -no_timestamp -digits 4 $views_dir/cahow_dfe_$mode.sdc
  exit
}

# parasitics
# The extraction rules hold a single RC model, so every corner extracts with
# model 0 and the three files differ only in their corner line. The line is a
# SPEF comment, so the file reads as usual. VIEWS_PARASITICS=global_route takes
# the estimate from the global routes instead, for a database that has no
# detailed routing yet. Either way the SPEF is read back, so that the model is
# timed on the file handed off. write_spef only logs a note when nothing was
# extracted (an unrouted database), so the old file is removed first and
# read_spef then fails.
file delete $spef
set raw_spef $spef.raw
set parasitics extract
if {[info exists ::env(VIEWS_PARASITICS)]} { set parasitics $::env(VIEWS_PARASITICS) }
if {$parasitics eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $raw_spef
} elseif {$parasitics eq "global_route"} {
  source $platform_dir/setRC.tcl
  estimate_parasitics -global_routing -spef_file $raw_spef
} else {
  error "VIEWS_PARASITICS is $parasitics, expected extract or global_route"
}
set raw_file [open $raw_spef r]
set spef_file [open $spef w]
fconfigure $raw_file -translation binary
fconfigure $spef_file -translation binary
puts $spef_file "// corner $corner ($tag libraries, [file tail $source_db], $parasitics)"
fcopy $raw_file $spef_file
close $raw_file
close $spef_file
file delete $raw_spef
read_spef $spef

# functional mode with the tree built
set ::clock_tree_built 1
read_sdc $::env(SDC)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# timing model
write_timing_model -library_name cahow_dfe_$corner -cell_name cahow_dfe $views_dir/cahow_dfe_$corner.lib

if {$corner ne "ss"} { exit }

# netlist
# Netlist, abstract and layout do not depend on the corner, so only the slow
# session writes them. Fill and tap cells have no Liberty view and no signal
# pin, so they are left out of the netlist.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $views_dir/cahow_dfe.v

# abstract
# The bloated abstract blocks every layer the block uses. M8 and M9 belong
# to the top's power, so M1 to M7 stay blocked whole, M8 is blocked only on
# the block's own straps and M9 carries the supply pins and no obstruction.
# The M7 to M8 and M8 to M9 vias lie inside the straps.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bloated $views_dir/cahow_dfe.bloated.lef
write_abstract_lef -bloat_occupied_layers $bloated
set m8_rects {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M8"} continue
      lappend m8_rects [format "     RECT  %.3f %.3f %.3f %.3f ;" \
        [expr {double([$sbox xMin]) / $dbu}] [expr {double([$sbox yMin]) / $dbu}] \
        [expr {double([$sbox xMax]) / $dbu}] [expr {double([$sbox yMax]) / $dbu}]]
    }
  }
}
if {[llength $m8_rects] == 0} { error "no M8 supply straps in [file tail $source_db]" }
set bloated_file [open $bloated r]
set lines [split [read $bloated_file] "\n"]
close $bloated_file
set lef_file [open $views_dir/cahow_dfe.lef w]
set in_obs 0
set skip 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} { set in_obs 1 }
  if {$in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    set skip [expr {$layer in {M8 M9 V8}}]
    if {$layer eq "M8"} {
      puts $lef_file $line
      puts $lef_file [join $m8_rects "\n"]
    }
    if {$skip} continue
  }
  if {$in_obs && [regexp {^\s*END\s*$} $line]} {
    set in_obs 0
    set skip 0
  }
  if {$skip} continue
  puts $lef_file $line
}
close $lef_file
file delete $bloated
puts "abstract: [llength $m8_rects] M8 strap obstructions"

# layout
file copy -force [file join [file dirname $source_db] 11_final.gds] $views_dir/cahow_dfe.gds
