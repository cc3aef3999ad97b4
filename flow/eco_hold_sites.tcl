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

# ROUTE REPAIR
# The router reads the held nets as special wiring and applies no end-of-line
# rule to their ends, so a changed net can end too close to the end of a held
# wire and the router reports it clean (R23: hold_eco_net_12 against net5218
# on M4, found by sign-off). The router's own checker reads every wire as a
# net's and finds such a pair. It runs in a session of its own
# (flow/eco_route_repair.tcl): a detailed route in the session of a check
# reads the check's design, in which every net is routable, and on R23's
# database it took 30 GB and stalled at 168 violations. The changed net of
# each pair is routed again in a further session, and for that route the held net gets one more fixed shape: the box that
# spans its own shapes near the marker and the marker itself. The router then
# keeps its usual spacing from the box, which is further from the held wire's
# end than its end-of-line rules ask. The held net's wiring is not changed: the
# box lives only in the special copy of that route.

# Boxes {layer xmin ymin xmax ymax} of a net's routed shapes on one layer
# that overlap a region, clipped to it.
proc hold_net_layer_shapes {net layer rx1 ry1 rx2 ry2} {
  set boxes {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        set found {}
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          lassign [$shape getViaXY] x y
          foreach box [$via getBoxes] {
            set box_layer [$box getTechLayer]
            if {$box_layer ne "NULL" && [$box_layer getName] eq $layer} {
              lappend found [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
            }
          }
        } elseif {[[$shape getTechLayer] getName] eq $layer} {
          lappend found [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
        foreach box $found {
          lassign $box x1 y1 x2 y2
          if {$x2 < $rx1 || $x1 > $rx2 || $y2 < $ry1 || $y1 > $ry2} {
            continue
          }
          lappend boxes [list [expr {max($x1, $rx1)}] [expr {max($y1, $ry1)}] \
            [expr {min($x2, $rx2)}] [expr {min($y2, $ry2)}]]
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [$sbox getTechLayer] eq "NULL" || [[$sbox getTechLayer] getName] ne $layer} {
        continue
      }
      set x1 [$sbox xMin]; set y1 [$sbox yMin]; set x2 [$sbox xMax]; set y2 [$sbox yMax]
      if {$x2 < $rx1 || $x1 > $rx2 || $y2 < $ry1 || $y1 > $ry2} {
        continue
      }
      lappend boxes [list [expr {max($x1, $rx1)}] [expr {max($y1, $ry1)}] \
        [expr {min($x2, $rx2)}] [expr {min($y2, $ry2)}]]
    }
  }
  return $boxes
}

# Markers of the router's checker over the die between a changed net and
# another net: {type changed_names all_names x1 y1 x2 y2 layer}, in microns.
# A report that is missing, or a marker line that does not parse, stops the
# stage.
proc hold_drc_pairs {changed report} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  file delete -force $report
  drt::check_drc -box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] -output_file $report
  if {![file exists $report]} {
    utl::error FLW 198 "The route check wrote no report $report."
  }
  set handle [open $report]
  set text [read $handle]
  close $handle
  set markers [regexp -all -inline \
    {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text]
  set count [regexp -all {violation type:} $text]
  if {[llength $markers] != 8 * $count} {
    utl::error FLW 199 "The route check report $report has [expr {[llength $markers] / 8}] parsed markers of $count."
  }
  set pairs {}
  foreach {match type sources x1 y1 x2 y2 layer} $markers {
    # Net names keep their escapes, as the database spells them, so the
    # sources are split at white space and not read as a Tcl list.
    set nets {}
    foreach source [regexp -all -inline {\S+} $sources] {
      if {[string match net:* $source]} {
        lappend nets [string range $source 4 end]
      }
    }
    set nets [lsort -unique $nets]
    set ours {}
    foreach net $nets {
      if {[dict exists $changed $net]} {
        lappend ours $net
      }
    }
    if {[llength $ours] && [llength $nets] > 1} {
      lappend pairs [list $type $ours $nets $x1 $y1 $x2 $y2 $layer]
    }
  }
  utl::info FLW 253 "Route check: $count markers over the die, [llength $pairs] between a changed net and another net."
  return $pairs
}

# Keep-outs for the pairs of one check: {held_net layer xmin ymin xmax ymax}
# in DBU, each the box over the held net's own shapes near the marker and
# the marker itself.
proc hold_pair_keepouts {changed pairs} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  # Reach of the search for the held net's shapes around a marker.
  set reach [expr {int(round(0.1 * $dbu))}]
  set keepouts {}
  foreach pair $pairs {
    lassign $pair type ours all x1 y1 x2 y2 layer
    utl::info FLW 251 "$type on $layer at ($x1, $y1) - ($x2, $y2): [join $all {, }]."
    set mx1 [expr {int(round($x1 * $dbu))}]
    set my1 [expr {int(round($y1 * $dbu))}]
    set mx2 [expr {int(round($x2 * $dbu))}]
    set my2 [expr {int(round($y2 * $dbu))}]
    foreach name $all {
      if {[dict exists $changed $name]} {
        continue
      }
      set other [$block findNet $name]
      if {$other eq "NULL"} {
        utl::error FLW 254 "The route check names a net $name that the block does not have."
      }
      set kx1 $mx1; set ky1 $my1; set kx2 $mx2; set ky2 $my2
      foreach box [hold_net_layer_shapes $other $layer \
          [expr {$mx1 - $reach}] [expr {$my1 - $reach}] [expr {$mx2 + $reach}] [expr {$my2 + $reach}]] {
        lassign $box bx1 by1 bx2 by2
        set kx1 [expr {min($kx1, $bx1)}]
        set ky1 [expr {min($ky1, $by1)}]
        set kx2 [expr {max($kx2, $bx2)}]
        set ky2 [expr {max($ky2, $by2)}]
      }
      # A marker may be a line; the keep-out is at least a wire's width.
      set width [[[[ord::get_db] getTech] findLayer $layer] getWidth]
      if {$kx2 - $kx1 < $width} {
        set kx1 [expr {($kx1 + $kx2 - $width) / 2}]
        set kx2 [expr {$kx1 + $width}]
      }
      if {$ky2 - $ky1 < $width} {
        set ky1 [expr {($ky1 + $ky2 - $width) / 2}]
        set ky2 [expr {$ky1 + $width}]
      }
      set keepout [list $name $layer $kx1 $ky1 $kx2 $ky2]
      if {[lsearch -exact $keepouts $keepout] < 0} {
        lappend keepouts $keepout
        utl::info FLW 255 "Keep-out of $name on $layer: ($kx1, $ky1) - ($kx2, $ky2)."
      }
    }
  }
  return $keepouts
}
