# ECO route: detailed routing of the nets that the ECO left without wires, and
# of nothing else
#
# On the routed database of run signoff_seventh with 7 hold buffers, the
# router's own run (detailed_route) routed the 14 new nets, but also every one
# of the 454 nets with a non-default rule (the clock tree's, double spacing),
# most of them far from any buffer: it wrote them without most of their taper
# marks at the pins (5,689 marks before, 1,759 after), and their pin
# connections on M1 and M2 then broke the double spacing, mostly to the supply
# rails: 1,265 markers after the first iteration and 1,258 after the second,
# over the whole die, 93 minutes and 39 GB (record *ECO route*). Here the
# rules are taken off those nets during the route and their wiring is kept and
# put back, the router is stepped in its incremental mode, which routes only
# nets without wiring, and the result is judged on three things: no marker
# that touches the ECO's nets or cells, no new marker in windows around them,
# and no net outside the ECO whose wiring changed, in a comparison of the whole
# wiring before and after.
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $::env(THREADS)
set pnr_dir $::env(PNR_DIR)
set reports $pnr_dir/reports
set in_db [expr {[info exists ::env(ECO_ROUTE_IN)] ? $::env(ECO_ROUTE_IN) : "$pnr_dir/10_eco_hold.odb"}]
set out_db [expr {[info exists ::env(ECO_ROUTE_OUT)] ? $::env(ECO_ROUTE_OUT) : "$pnr_dir/10_eco_route.odb"}]

read_db $in_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc plain {name} { string map {\\ {}} $name }
# a marker prints a net's name plain, the database keeps a bracket of a
# flattened module name escaped
proc escaped {name} { string map {\[ \\[ \] \\]} [plain $name] }

# nets of the pins that stopped an earlier attempt (DRT-1231, or a marker on
# an ECO net) lose their wiring and are routed with the ECO's nets
# (flow/eco_route.sh)
set stripped 0
if {[info exists ::env(ECO_ROUTE_STRIP)] && [file exists $::env(ECO_ROUTE_STRIP)]} {
  set in [open $::env(ECO_ROUTE_STRIP)]
  set done {}
  while {[gets $in line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [dict exists $done $line]} continue
    dict set done $line 1
    if {[string match "net:*" $line]} {
      set name [string range $line 4 end]
      set net [$block findNet $name]
      if {$net eq "NULL"} { set net [$block findNet [plain $name]] }
      if {$net eq "NULL"} { set net [$block findNet [escaped $name]] }
      if {$net eq "NULL"} { error "eco_route: no net $name" }
    } else {
      set slash [string last / $line]
      set inst [$block findInst [string range $line 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} { error "eco_route: no instance for pin $line" }
      set iterm [$inst findITerm [string range $line [expr {$slash + 1}] end]]
      if {$iterm eq "NULL"} { error "eco_route: no pin $line" }
      set net [$iterm getNet]
    }
    if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr stripped
  }
  close $in
}

# the ECO's nets and cells
# Nets without wiring are the ones to route; the cells that the ECO added
# stand in reports/eco_added_cells.txt (flow/eco.tcl).
set eco_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} { dict set eco_nets [plain [$net getName]] [$net getName] }
}
set eco_cells {}
if {[file exists $reports/eco_added_cells.txt]} {
  set in [open $reports/eco_added_cells.txt]
  while {[gets $in line] >= 0} {
    set line [string trim $line]
    if {$line eq ""} continue
    if {[$block findInst $line] eq "NULL"} { error "eco_route: added cell $line is not in the database" }
    dict set eco_cells [plain $line] 1
  }
  close $in
}

set summary [open $reports/eco_summary.txt a]
if {![dict size $eco_nets]} {
  puts $summary "ECO route: no open net"
  close $summary
  write_db $out_db
  exit 0
}

# windows: each ECO net's pins and guides, 2 um wider, and each added cell,
# 5 um wider
set margin [expr {2 * $dbu}]
set windows {}
dict for {name raw} $eco_nets {
  set net [$block findNet $raw]
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  lappend windows [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
    [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
}
dict for {name flag} $eco_cells {
  set box [[$block findInst $name] getBBox]
  set m [expr {5 * $dbu}]
  lappend windows [list [expr {[$box xMin] - $m}] [expr {[$box yMin] - $m}] [expr {[$box xMax] + $m}] [expr {[$box yMax] + $m}]]
}
# overlapping windows are merged, so that a marker is counted once
set merged 1
while {$merged} {
  set merged 0
  set out {}
  foreach w $windows {
    set placed 0
    for {set i 0} {$i < [llength $out]} {incr i} {
      lassign [lindex $out $i] a0 b0 a1 b1
      lassign $w c0 d0 c1 d1
      if {$c0 <= $a1 && $a0 <= $c1 && $d0 <= $b1 && $b0 <= $d1} {
        lset out $i [list [expr {min($a0, $c0)}] [expr {min($b0, $d0)}] [expr {max($a1, $c1)}] [expr {max($b1, $d1)}]]
        set placed 1
        set merged 1
        break
      }
    }
    if {!$placed} { lappend out $w }
  }
  set windows $out
}

# markers in the windows, sorted into those that touch an ECO net or cell and
# the rest (an unparsed line of the checker's report is an error)
# the checker runs in a session of its own (flow/eco_route_check.tcl)
proc run_check {db tag} {
  global windows reports
  set out [open $reports/eco_route_windows.txt w]
  foreach w $windows { puts $out $w }
  close $out
  foreach w $windows { file delete $reports/eco_route_${tag}_[lsearch -exact $windows $w].rpt }
  set ::env(ECO_CHECK_DB) $db
  set ::env(ECO_CHECK_WINDOWS) $reports/eco_route_windows.txt
  set ::env(ECO_CHECK_OUT) $reports/eco_route_$tag
  exec openroad -no_init -exit -threads $::env(THREADS) [file join $::script_dir eco_route_check.tcl] \
    > $reports/eco_route_check_$tag.log 2>@ stderr
}
proc window_markers {tag} {
  global windows reports eco_nets eco_cells
  set eco {}
  set other {}
  set index 0
  foreach w $windows {
    set file $reports/eco_route_${tag}_$index.rpt
    if {![file exists $file]} { error "eco_route: the checker wrote no report for window $w" }
    set in [open $file]
    set kind ""
    set srcs ""
    while {[gets $in line] >= 0} {
      set line [string trim $line]
      if {$line eq ""} continue
      if {[regexp {^violation type: (.+)$} $line -> kind]} continue
      if {[regexp {^srcs: (.*)$} $line -> srcs]} continue
      if {[regexp {^comment} $line]} continue
      if {![regexp {^bbox = (.+) on Layer (\S+)$} $line -> box layer]} {
        error "eco_route: unparsed line in $file: $line"
      }
      set touches 0
      foreach src $srcs {
        lassign [split $src :] type name
        set name [string map {\\ {}} [join [lrange [split $src :] 1 end] :]]
        if {($type eq "net" && [dict exists $eco_nets $name]) || ($type eq "inst" && [dict exists $eco_cells $name])} {
          set touches 1
        }
      }
      set key [list $kind $layer $box [lsort $srcs]]
      if {$touches} { dict set eco $key 1 } else { dict set other $key 1 }
    }
    close $in
    incr index
  }
  return [list $eco $other]
}

set start [clock seconds]
set script_dir [file dirname [info script]]
run_check $in_db before
lassign [window_markers before] eco_before other_before

set out [open $reports/eco_route_nets.txt w]
dict for {name raw} $eco_nets { puts $out $raw }
close $out
write_def $pnr_dir/eco_route_before.def

# The router writes every net with a non-default rule out again, without most
# of the taper marks at its pins, even where it left the shapes alone. So each
# such net outside the ECO keeps a copy of its wiring on a net of the same name
# in a child block, which the router does not read, and gets it back after the
# route. (A copy in the net's own global wire is read by the router: on gcd it
# left 7, 4 and 4 markers where the route without it came to 2 and 0.)
set keep [odb::dbBlock_create $block eco_route_keep]
set kept {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"} continue
  if {[dict exists $eco_nets [plain [$net getName]]]} continue
  [odb::dbWire_create [odb::dbNet_create $keep [$net getName]]] append [$net getWire]
  lappend kept [$net getName]
}

# non-default rules
# Read back from disk, every net with a non-default rule (the clock tree's:
# the layers' default widths at double spacing, tapered to the default rule at
# the pins) is routed again by the router: on this block the plain route of
# run signoff_seventh's ECO did so with all 454 such nets, with 1,258 spacing
# markers on M1 and M2 after two iterations, and on the flow's small design
# gcd the stepped route left spacing markers at the clock net's pins (7, 4 and
# 4 after three steps). With the rule taken off those nets for the route, gcd
# came to 2 and then 0. So the rule is taken off every net outside the ECO for
# the route and put back afterwards, with the nets' own wiring (kept above).
# The router reads the database once per session, so no router command may
# run in this session before the rules are off (the checks run in sessions of
# their own).
set off_nets {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || [dict exists $eco_nets [plain [$net getName]]]} continue
  lappend off_nets [list [$net getName] [$rule getName]]
  $net setNonDefaultRule NULL
}

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer
detailed_route -single_step_dr -output_drc $reports/eco_route_drc.rpt -verbose 1
# incremental mode (3): only nets without wiring are routed; up to three steps
# with the worker grid shifted, as in the router's own first iterations.
# ECO_ROUTE_OFFSETS replaces the list (an empty list routes nothing, which
# the stage must fail, as a trial on the small design gcd showed).
set offsets {0 -2 -5}
if {[info exists ::env(ECO_ROUTE_OFFSETS)]} { set offsets $::env(ECO_ROUTE_OFFSETS) }
# The steps end as soon as the router counts no violation, or not a tenth
# fewer than after the step before.
set steps {}
foreach offset $offsets {
  drt::step_dr 7 $offset 3 8 32 8 0.95 3 true
  lappend steps [drt::detailed_route_num_drvs]
  if {[lindex $steps end] == 0 || ([llength $steps] > 1 && [lindex $steps end] > 0.9 * [lindex $steps end-1])} break
}
drt::step_end
set route_min [expr {([clock seconds] - $start) / 60.0}]
foreach name $kept {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  [odb::dbWire_create $net] append [[$keep findNet $name] getWire]
}
odb::dbBlock_destroy $keep
foreach item $off_nets {
  lassign $item name rule_name
  set rule [$block findNonDefaultRule $rule_name]
  if {$rule eq "NULL"} { error "eco_route: no rule $rule_name to put back on $name" }
  [$block findNet $name] setNonDefaultRule $rule
}

# wiring of every net outside the ECO, before and after, taper marks
# included: none may change
write_def $pnr_dir/eco_route_after.def
set compare_status [catch {exec python3 [file join [file dirname [info script]] .. scripts eco_route_compare.py] \
  $pnr_dir/eco_route_before.def $pnr_dir/eco_route_after.def --eco $reports/eco_route_nets.txt \
  --changed $reports/eco_route_changed_nets.txt --only-eco} compare]
set out [open $reports/eco_route_compare.txt w]
puts $out $compare
close $out
puts $compare
if {![regexp {whose wiring changed, was lost or gained, or that are new or removed: (\d+)} $compare -> outside_changed]} {
  error "eco_route: the wiring comparison printed no result"
}
write_db $pnr_dir/eco_route_check.odb
run_check $pnr_dir/eco_route_check.odb after
file delete $pnr_dir/eco_route_check.odb
lassign [window_markers after] eco_after other_after

set unrouted 0
dict for {name raw} $eco_nets {
  if {[[$block findNet $raw] getWire] eq "NULL"} { incr unrouted }
}
set new_other 0
dict for {key flag} $other_after {
  if {![dict exists $other_before $key]} { incr new_other }
}
puts $summary [format "ECO route: %d nets (%d stripped after an earlier attempt), %d nets with their rule taken off and their wiring kept, %d windows, steps with violations after each: %s, %.1f min; markers touching the ECO: %d before, %d after; other markers in the windows: %d before, %d after, %d of them new; %d nets still without wiring; %d nets outside the ECO with changed wiring" \
  [dict size $eco_nets] $stripped [llength $kept] [llength $windows] [join $steps /] $route_min [dict size $eco_before] [dict size $eco_after] \
  [dict size $other_before] [dict size $other_after] $new_other $unrouted $outside_changed]
close $summary

# pins for the next attempt: every net of a marker that touches the ECO
set out [open $reports/eco_route_markers.txt w]
dict for {key flag} $eco_after {
  lassign $key kind layer box srcs
  puts $out "$kind on $layer at $box: $srcs"
}
close $out
if {$unrouted || [dict size $eco_after] || $new_other || $outside_changed} {
  error "eco_route: not converged: [dict size $eco_after] markers touch the ECO, $new_other other markers are new, $unrouted nets have no wiring, $outside_changed nets outside the ECO changed"
}
file delete $pnr_dir/eco_route_before.def $pnr_dir/eco_route_after.def
write_db $out_db
