# HOLD BUFFER SITES
# When every other net keeps its wires, a buffer whose pins lie under M2
# wires of those nets has no pin access, and the router can only short them.
# Each new buffer therefore goes to the nearest free site where the M2
# footprint of its signal pins is clear of every held M2 shape.

proc hold_bin_add {name box} {
  upvar $name bins
  lassign $box x1 y1 x2 y2
  set size $::hold_bin_size
  for {set ix [expr {$x1 / $size}]} {$ix <= $x2 / $size} {incr ix} {
    for {set iy [expr {$y1 / $size}]} {$iy <= $y2 / $size} {incr iy} {
      dict lappend bins $ix,$iy $box
    }
  }
}

proc hold_bin_hit {bins box clearance} {
  lassign $box x1 y1 x2 y2
  set x1 [expr {$x1 - $clearance}]
  set y1 [expr {$y1 - $clearance}]
  set x2 [expr {$x2 + $clearance}]
  set y2 [expr {$y2 + $clearance}]
  set size $::hold_bin_size
  for {set ix [expr {$x1 / $size}]} {$ix <= $x2 / $size} {incr ix} {
    for {set iy [expr {$y1 / $size}]} {$iy <= $y2 / $size} {incr iy} {
      if {![dict exists $bins $ix,$iy]} {
        continue
      }
      foreach other [dict get $bins $ix,$iy] {
        lassign $other ox1 oy1 ox2 oy2
        if {$x1 < $ox2 && $ox1 < $x2 && $y1 < $oy2 && $oy1 < $y2} {
          return 1
        }
      }
    }
  }
  return 0
}

# M2 shapes of the held wires, segments and via pads alike.
proc hold_wire_bins {skip} {
  set bins [dict create]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set paths [odb::dbWirePathItr]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [dict exists $skip [$net getName]]} {
      continue
    }
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            continue
          }
          lassign [$shape getViaXY] vx vy
          foreach box [$via getBoxes] {
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M2"} {
              hold_bin_add bins [list [expr {$vx + [$box xMin]}] [expr {$vy + [$box yMin]}] \
                                   [expr {$vx + [$box xMax]}] [expr {$vy + [$box yMax]}]]
            }
          }
        } elseif {[[$shape getTechLayer] getName] eq "M2"} {
          hold_bin_add bins [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
  }
  return $bins
}

proc hold_cell_bins {skip} {
  set bins [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $skip [$inst getName]] || [$inst getPlacementStatus] in {NONE UNPLACED}} {
      continue
    }
    set box [$inst getBBox]
    hold_bin_add bins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $bins
}

# The M1 shapes of the signal pins, in the cell's own coordinates.
proc hold_pin_boxes {master} {
  set boxes {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M1"} {
          lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  return $boxes
}

proc hold_site_clear {wires pin_boxes x y height orient clearance} {
  foreach box $pin_boxes {
    lassign $box bx1 by1 bx2 by2
    if {$orient eq "MX"} {
      set placed [list [expr {$x + $bx1}] [expr {$y + $height - $by2}] [expr {$x + $bx2}] [expr {$y + $height - $by1}]]
    } else {
      set placed [list [expr {$x + $bx1}] [expr {$y + $by1}] [expr {$x + $bx2}] [expr {$y + $by2}]]
    }
    if {[hold_bin_hit $wires $placed $clearance]} {
      return 0
    }
  }
  return 1
}

# Buffers already clear stay where legalization put them. Each other one
# takes the nearest site that is free of cells and clear of held M2 shapes,
# searched in widening windows up to the reach.
proc hold_place_clear {buffers changed_nets {clearance_um 0.018} {reach_um 16.0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set clearance [expr {int(round($clearance_um * $dbu))}]
  set ::hold_bin_size [expr {2 * $dbu}]
  set skip_nets [dict create]
  foreach net $changed_nets {
    dict set skip_nets [$net getName] 1
  }
  set skip_insts [dict create]
  foreach inst $buffers {
    dict set skip_insts [$inst getName] 1
  }
  set wires [hold_wire_bins $skip_nets]
  set cells [hold_cell_bins $skip_insts]
  set rows {}
  foreach row [$block getRows] {
    lassign [$row getOrigin] row_x row_y
    lappend rows [list $row_y $row_x [[$row getSite] getWidth] [$row getSiteCount] [$row getOrient]]
  }

  set moved 0
  set distances {}
  foreach inst $buffers {
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    set pin_boxes [hold_pin_boxes $master]
    lassign [$inst getLocation] start_x start_y
    set start_box [list $start_x $start_y [expr {$start_x + $width}] [expr {$start_y + $height}]]
    if {[$inst getOrient] in {R0 MX} && ![hold_bin_hit $cells $start_box -1] && \
          [hold_site_clear $wires $pin_boxes $start_x $start_y $height [$inst getOrient] $clearance]} {
      hold_bin_add cells $start_box
      continue
    }
    set best {}
    for {set reach [expr {int(0.5 * $dbu)}]} {$reach <= $reach_um * $dbu && ![llength $best]} {set reach [expr {$reach * 2}]} {
      set best_distance 1e30
      foreach row $rows {
        lassign $row row_y row_x site count orient
        if {abs($row_y - $start_y) > $reach} {
          continue
        }
        set first [expr {max(0, ($start_x - $reach - $row_x) / $site)}]
        set last [expr {min($count - $width / $site, ($start_x + $reach - $row_x) / $site)}]
        for {set index $first} {$index <= $last} {incr index} {
          set x [expr {$row_x + $index * $site}]
          set distance [expr {abs($x - $start_x) + abs($row_y - $start_y)}]
          if {$distance >= $best_distance} {
            continue
          }
          set box [list $x $row_y [expr {$x + $width}] [expr {$row_y + $height}]]
          if {[hold_bin_hit $cells $box -1]} {
            continue
          }
          if {[hold_site_clear $wires $pin_boxes $x $row_y $height $orient $clearance]} {
            set best [list $x $row_y $orient]
            set best_distance $distance
          }
        }
      }
    }
    if {![llength $best]} {
      utl::error FLW 195 "No free site clear of held M2 wires for [$inst getName] within $reach_um um."
    }
    lassign $best x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    hold_bin_add cells [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
    incr moved
    lappend distances [expr {double($best_distance) / $dbu}]
  }
  set longest [expr {[llength $distances] ? [tcl::mathfunc::max {*}$distances] : 0.0}]
  utl::info FLW 194 [format "%d of %d hold buffers moved clear of held M2 wires, by %.2f um at most." \
    $moved [llength $buffers] $longest]
}
