source [file join [file dirname [info script]] util.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc snap {value step} {
  return [expr {$step * round($value / $step)}]
}

# CORE
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]
set core_width [expr {$core_ux - $core_lx}]

set fp_even [find_macro u_fp_even]
set macro_width [expr {double([[$fp_even getMaster] getWidth]) / $dbu}]
set macro_height [expr {double([[$fp_even getMaster] getHeight]) / $dbu}]

# MACRO COLUMNS
# The fakeram pins all lie on the west edge of the macro, so MY turns them to
# face east. First-pass macros sit on the west edge and face east into the
# ingress and first-pass logic. Each second-pass pair faces a shared channel
# just east of the centre, between the lanes' first and second pass.
set channel_width $::env(MFC_CHANNEL_WIDTH)
set channel_centre [expr {$core_lx + 0.55 * $core_width}]
set west_x $core_lx
set pair_west_x [snap [expr {$channel_centre - $channel_width / 2.0 - $macro_width}] 0.432]
set pair_east_x [snap [expr {$channel_centre + $channel_width / 2.0}] 0.432]
set north_y [expr {$core_uy - $macro_height}]
set south_y $core_ly

# MACRO PLACEMENT
set placement {
  u_fp_even    west_x      north_y MY
  u_sp_lo_even pair_west_x north_y MY
  u_sp_lo_odd  pair_east_x north_y R0
  u_fp_odd     west_x      south_y MY
  u_sp_hi_even pair_west_x south_y MY
  u_sp_hi_odd  pair_east_x south_y R0
}
foreach {name x_name y_name orient} $placement {
  set inst [find_macro $name]
  place_macro -macro_name [$inst getName] -location [list [set $x_name] [set $y_name]] \
    -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# KEEP-OUTS
# A hard blockage one halo wide around every macro keeps cells off the pin
# edges, where the router needs the M4 tracks to reach 521 pins a macro.
set halo_dbu [expr {round($::env(MFC_MACRO_HALO) * $dbu)}]
foreach {name x_name y_name orient} $placement {
  set box [[find_macro $name] getBBox]
  odb::dbBlockage_create $block \
    [expr {max([$box xMin] - $halo_dbu, [$core xMin])}] [expr {max([$box yMin] - $halo_dbu, [$core yMin])}] \
    [expr {min([$box xMax] + $halo_dbu, [$core xMax])}] [expr {min([$box yMax] + $halo_dbu, [$core yMax])}]
}

# CHANNELS
# The channel between a second-pass pair carries over a thousand macro pins.
# A soft blockage keeps global placement out of it, while the legalizer and
# the hold repair can still put buffers there.
foreach {west east} {u_sp_lo_even u_sp_lo_odd u_sp_hi_even u_sp_hi_odd} {
  set west_box [[find_macro $west] getBBox]
  set east_box [[find_macro $east] getBBox]
  set channel [odb::dbBlockage_create $block \
    [expr {[$west_box xMax] + $halo_dbu}] [$west_box yMin] \
    [expr {[$east_box xMin] - $halo_dbu}] [$west_box yMax]]
  $channel setSoft
}

# SHORT ROWS
# Rows left between a macro's keep-out and its neighbour or the core edge
# are blocked where they are shorter than 10 um, too short for useful logic
# and a tap cell at each end. The core edges count as macros of no width.
set shortest_row [expr {round(10.0 * $dbu)}]
set macro_rows [list \
  [expr {round($north_y * $dbu) - $halo_dbu}] [$core yMax] {u_fp_even u_sp_lo_even u_sp_lo_odd} \
  [$core yMin] [expr {round(($south_y + $macro_height) * $dbu) + $halo_dbu}] {u_fp_odd u_sp_hi_even u_sp_hi_odd}]
foreach {row_ly row_uy names} $macro_rows {
  set spans [list [list [expr {[$core xMin] - $halo_dbu}] [expr {[$core xMin] - $halo_dbu}]]]
  lappend spans [list [expr {[$core xMax] + $halo_dbu}] [expr {[$core xMax] + $halo_dbu}]]
  foreach name $names {
    set box [[find_macro $name] getBBox]
    lappend spans [list [$box xMin] [$box xMax]]
  }
  set spans [lsort -integer -index 0 $spans]
  for {set i 1} {$i < [llength $spans]} {incr i} {
    set gap_lx [expr {[lindex $spans [expr {$i - 1}] 1] + $halo_dbu}]
    set gap_ux [expr {[lindex $spans $i 0] - $halo_dbu}]
    if {$gap_ux > $gap_lx && $gap_ux - $gap_lx < $shortest_row} {
      odb::dbBlockage_create $block $gap_lx $row_ly $gap_ux $row_uy
      utl::info FLW 121 [format "Blocked a %.2f um row gap at x = %.2f um." \
        [expr {double($gap_ux - $gap_lx) / $dbu}] [expr {double($gap_lx) / $dbu}]]
    }
  }
}
