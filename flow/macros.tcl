# Macro placement, keep-outs, taps and transmit fences
source [file join [file dirname [info script]] common.tcl]
load_stage 2_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set core_width [expr {$core_x1 - $core_x0}]
set middle_x0 [expr {$core_x0 + $west_fraction * $core_width}]
set middle_width [expr {$middle_fraction * $core_width}]
set third_x0 [expr {$core_x0 + $core_width / 3.0}]
set third_x1 [expr {$core_x0 + 2.0 * $core_width / 3.0}]

# macro sites
# Each macro is found by its master and told apart by the instance path of
# its wrapper (u_hist0, u_hist1, u_align, u_bank_a, u_bank_b).
proc snap {value grid direction} {
  set steps [expr {$value / $grid}]
  set steps [expr {$direction eq "floor" ? floor($steps + 1e-6) : ceil($steps - 1e-6)}]
  expr {$steps * $grid}
}
foreach inst [macro_instances] {
  set name [$inst getName]
  set master [$inst getMaster]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  set role ""
  foreach candidate [dict keys $macro_orient] {
    if {[string match "*$candidate/*" $name]} { set role $candidate }
  }
  switch $role {
    u_hist0 { set x $core_x0; set y [expr {$core_y1 - $height}] }
    u_hist1 { set x $core_x0; set y $core_y0 }
    u_bank_a {
      set x [expr {$middle_x0 + $bank_x_fraction * $middle_width}]
      set y [expr {$core_y1 - $tx_strip_depth - $bank_strip_gap - $height}]
    }
    u_bank_b {
      set x [expr {$middle_x0 + $bank_x_fraction * $middle_width}]
      set y [expr {$core_y0 + $tx_strip_depth + $bank_strip_gap}]
    }
    u_align { set x [expr {$core_x1 - $align_pin_room - $width}]; set y $core_y0 }
    default { error "macro $name ([$master getName]) matches no macro role" }
  }
  # Macros along the north edge snap down to the row grid and the others up,
  # so none leaves the core or narrows its channel.
  set direction [expr {$role in {u_hist0 u_bank_a} ? "floor" : "ceil"}]
  set x [expr {$core_x0 + [snap [expr {$x - $core_x0}] $site_width floor]}]
  set y [expr {$core_y0 + [snap [expr {$y - $core_y0}] $row_height $direction]}]
  place_macro -macro_name $name -location [list $x $y] -orientation [dict get $macro_orient $role]
  $inst setPlacementStatus FIRM
  lappend placed $role $inst
}
if {[llength $placed] != 10} { error "expected five macros, found [expr {[llength $placed] / 2}]" }

# pin-side keep-outs
# The placer keeps logic off a strip beside each macro's pins, which leaves
# room for the hold buffers and the pin access on M4.
foreach {role inst} $placed {
  set box [$inst getBBox]
  if {[dict get $macro_orient $role] eq "MY"} {
    set x0 [$box xMax]
    set x1 [expr {[$box xMax] + round($macro_pin_keepout * $dbu)}]
  } else {
    set x0 [expr {[$box xMin] - round($macro_pin_keepout * $dbu)}]
    set x1 [$box xMin]
  }
  set blockage [odb::dbBlockage_create $block $x0 [$box yMin] $x1 [$box yMax]]
  $blockage setSoft
}

# bank channels
# The gap between each bank and its transmit strip is too narrow for logic.
foreach {role inst} $placed {
  set box [$inst getBBox]
  switch $role {
    u_bank_a { set y0 [$box yMax]; set y1 [expr {[$box yMax] + round($bank_strip_gap * $dbu)}] }
    u_bank_b { set y0 [expr {[$box yMin] - round($bank_strip_gap * $dbu)}]; set y1 [$box yMin] }
    default continue
  }
  set blockage [odb::dbBlockage_create $block [$box xMin] $y0 [$box xMax] $y1]
  $blockage setSoft
}

# rows and taps
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# transmit fences
# R1 and R2 sit in exclusive strips along the north and south edges over the
# middle third, under and over their pins.
proc fence {name patterns x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  if {$count == 0} { error "fence $name: no instance matches $patterns" }
  puts "fence $name: $count instances"
}
fence tx_r1 $tx_r1_patterns $third_x0 [expr {$core_y1 - $tx_strip_depth}] $third_x1 $core_y1
fence tx_r2 $tx_r2_patterns $third_x0 $core_y0 $third_x1 [expr {$core_y0 + $tx_strip_depth}]

write_db $build_dir/3_macros.odb
