# Scan flops: every DFFHQN becomes its SDFH twin with SE on scan_en
source [file join [file dirname [info script]] common.tcl]
load_stage 5_pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} { error "scan_en drives no net" }

# flop swap
# The twins differ in their pins, so each flop is rebuilt under its own name
# with its nets, group and place. SI takes the flop's own QN until the chains
# are stitched after global placement.
set swapped 0
set unswapped {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master -> drive flavor]} {
    if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match SDFH* $master] && ![string match ICG* $master]} {
      lappend unswapped "[$inst getName] ($master)"
    }
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  if {$twin eq "NULL"} { error "no scan twin for $master" }
  set name [$inst getName]
  set group [$inst getGroup]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets { [$inst findITerm $pin] connect $net }
  if {![dict exists $nets QN]} {
    set net [odb::dbNet_create $block "${name}_qn"]
    [$inst findITerm QN] connect $net
    dict set nets QN $net
  }
  [$inst findITerm SE] connect $scan_en
  [$inst findITerm SI] connect [dict get $nets QN]
  if {$group ne "NULL"} { $group addInst $inst }
  incr swapped
}
if {[llength $unswapped]} { error "flops without a scan twin: [join [lrange $unswapped 0 19] {, }]" }

# clock gate test enables
# Synthesis tied the fine gates' SE low, so shifting would stop their
# registers. Every gate's SE joins scan_en.
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set iterm [$inst findITerm SE]
  set net [$iterm getNet]
  if {$net eq $scan_en} continue
  $iterm disconnect
  $iterm connect $scan_en
  incr gates
  if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set driver [[lindex [$net getITerms] 0] getInst]
    if {[string match TIE* [[$driver getMaster] getName]]} { odb::dbInst_destroy $driver }
    odb::dbNet_destroy $net
  }
}
global_connect

set report [open $build_dir/reports/scan.txt w]
puts $report "flops swapped to scan flops  $swapped"
puts $report "clock gates joined scan_en   $gates"
close $report
puts [exec cat $build_dir/reports/scan.txt]

write_db $build_dir/6_scan.odb
