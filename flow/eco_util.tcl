# Procedures shared by the layout ECO stages.

proc eco_worst {side corner} {
  set ends [find_timing_paths -path_delay $side -corner $corner -group_path_count 1 -endpoint_path_count 1]
  return [expr {[llength $ends] ? [[lindex $ends 0] slack] * 1e12 : "none"}]
}

# The database keeps brackets inside a name escaped, apart from a bus index.
proc eco_find_inst {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  utl::error FLW 220 "Instance $name is not in the database."
}

proc eco_find_net {name} {
  set block [ord::get_db_block]
  set escaped [string map {[ \\[ ] \\]} $name]
  regsub {\\\[([0-9]+)\\\]$} $escaped {[\1]} bus
  foreach candidate [list $name $escaped $bus] {
    set net [$block findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  utl::error FLW 221 "Net $name is not in the database."
}

proc eco_sta_pin {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    utl::error FLW 227 "Pin $name is not in the timing graph."
  }
  return $pin
}

proc eco_centroid {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set count [llength $insts]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc eco_nearest {insts x y} {
  set best ""
  set best_distance 1e30
  foreach inst $insts {
    set box [$inst getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $x) + abs(([$box yMin] + [$box yMax]) / 2.0 - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

# A new cell moves to the mean of the other pins on its nets.
proc eco_move_to_pins {inst} {
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} {
        continue
      }
      set box [[$other getInst] getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
  }
  if {$count > 0} {
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    $inst setLocation [expr {int($x / $count - $width / 2)}] [expr {int($y / $count - $height / 2)}]
  }
}

# Every placed cell but the new ones is locked for legalization, and its
# status and place are kept to be checked after.
proc eco_lock {insts} {
  set statuses [dict create]
  foreach inst $insts {
    set status [$inst getPlacementStatus]
    dict set statuses $inst [list $status [$inst getLocation] [$inst getOrient]]
    if {$status eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  return $statuses
}

proc eco_unlock {insts statuses} {
  foreach inst $insts {
    $inst setPlacementStatus [lindex [dict get $statuses $inst] 0]
  }
  set ::eco_statuses $statuses
}

proc eco_check_unmoved {insts} {
  set moved 0
  foreach inst $insts {
    lassign [dict get $::eco_statuses $inst] status location orient
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
      incr moved
    }
  }
  if {$moved} {
    utl::error FLW 222 "$moved cells of the start database moved in legalization."
  }
}

# SCAN CHAINS
# Each chain from its scan input port to its scan output port, through the
# buffers that repair put on its nets.
proc eco_scan_loads {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [[$iterm getMTerm] getName]
      if {$name eq "SI"} {
        lappend found $inst
      } elseif {[string match {BUF*} [[$inst getMaster] getName]] || [string match {HB*} [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

proc eco_scan_chains {} {
  set block [ord::get_db_block]
  set chains {}
  for {set index 0} {[set port [$block findBTerm "scan_in\[$index\]"]] ne "NULL"} {incr index} {
    set chain {}
    set loads [eco_scan_loads [$port getNet]]
    while {[llength $loads] == 1} {
      set flop [lindex $loads 0]
      lappend chain $flop
      set loads [eco_scan_loads [[$flop findITerm QN] getNet]]
    }
    if {[llength $loads] > 1} {
      utl::error FLW 223 "Scan chain $index branches after [llength $chain] flip-flops."
    }
    lappend chains $chain
  }
  if {![llength $chains]} {
    utl::error FLW 224 "No scan chain was found."
  }
  return $chains
}

proc eco_shortest_chain {chains} {
  set shortest 1000000
  foreach chain $chains {
    if {[llength $chain] < $shortest} {
      set shortest [llength $chain]
    }
  }
  return $shortest
}

proc eco_chain_of {chains flop} {
  foreach chain $chains {
    if {[lsearch -exact $chain $flop] >= 0} {
      return $chain
    }
  }
  return {}
}

proc eco_chain_successor {chains flop} {
  set chain [eco_chain_of $chains $flop]
  set position [lsearch -exact $chain $flop]
  if {$position == [llength $chain] - 1} {
    utl::error FLW 225 "[$flop getName] ends its chain."
  }
  return [lindex $chain [expr {$position + 1}]]
}

# HOLD BUFFERS
# A BUFx2 RVT adds about 8 ps at FF. Each endpoint gets as many as its deficit
# needs, between its pin and its net, next to its pin.
proc eco_hold_buffers {ends target} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set buffers {}
  foreach end $ends {
    lassign $end iterm slack
    set count [expr {int(ceil(($target - $slack) / 8.0))}]
    for {set step 0} {$step < $count} {incr step} {
      set index [llength $buffers]
      set buffer [odb::dbInst_create $block $master hold_eco_sat_$index]
      set output [odb::dbNet_create $block hold_eco_sat_net_$index]
      set net [$iterm getNet]
      $iterm disconnect
      $iterm connect $output
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      set box [[$iterm getInst] getBBox]
      $buffer setLocation [$box xMin] [$box yMin]
      $buffer setPlacementStatus PLACED
      lappend buffers $buffer
    }
    utl::info FLW 226 [format "%d hold buffers at %s (estimated %.1f ps)." $count \
      "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $slack]
  }
  return $buffers
}

proc eco_fill_cells {} {
  set cells {}
  foreach vt {L R SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
      lappend cells ${cell}_ASAP7_75t_$vt
    }
  }
  return $cells
}

# CLEAR SITES
# Wires of the first route run over the fillers on M2. A new cell with pin or
# obstruction shapes on M2 (the scan flip-flop's pins have bars there) would
# short them, and neither shape is the router's to move, so such a cell goes
# to the nearest free site where its M2 shapes stay clear of every wire.
proc eco_master_boxes {master layer_name} {
  set boxes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer_name} {
          lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer_name} {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

proc eco_wire_boxes {layer_name window} {
  lassign $window wx1 wy1 wx2 wy2
  set block [ord::get_db_block]
  set boxes {}
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set paths [odb::dbWirePathItr]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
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
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer_name} {
              set x1 [expr {$vx + [$box xMin]}]
              set y1 [expr {$vy + [$box yMin]}]
              set x2 [expr {$vx + [$box xMax]}]
              set y2 [expr {$vy + [$box yMax]}]
              if {$x2 >= $wx1 && $x1 <= $wx2 && $y2 >= $wy1 && $y1 <= $wy2} {
                lappend boxes [list $x1 $y1 $x2 $y2]
              }
            }
          }
        } elseif {[[$shape getTechLayer] getName] eq $layer_name} {
          if {[$shape xMax] >= $wx1 && [$shape xMin] <= $wx2 && [$shape yMax] >= $wy1 && [$shape yMin] <= $wy2} {
            lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          }
        }
      }
    }
  }
  return $boxes
}

proc eco_overlaps {box boxes clearance} {
  lassign $box x1 y1 x2 y2
  foreach other $boxes {
    lassign $other ox1 oy1 ox2 oy2
    if {$x1 - $clearance < $ox2 && $ox1 < $x2 + $clearance && $y1 - $clearance < $oy2 && $oy1 < $y2 + $clearance} {
      return 1
    }
  }
  return 0
}

proc eco_place_clear {inst target_x target_y {reach_um 10.0} {clearance 36}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {int($reach_um * $dbu)}]
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set window [list [expr {$target_x - $reach}] [expr {$target_y - $reach}] \
                [expr {$target_x + $reach}] [expr {$target_y + $reach}]]
  set pin_boxes [eco_master_boxes $master M2]
  set wires [eco_wire_boxes M2 $window]
  set cells {}
  foreach other [$block getInsts] {
    if {$other eq $inst || [$other getPlacementStatus] eq "NONE" || [$other getPlacementStatus] eq "UNPLACED"} {
      continue
    }
    set box [$other getBBox]
    if {[$box xMax] >= [lindex $window 0] && [$box xMin] <= [lindex $window 2] && \
          [$box yMax] >= [lindex $window 1] && [$box yMin] <= [lindex $window 3]} {
      lappend cells [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set best {}
  set best_distance 1e30
  foreach row [$block getRows] {
    lassign [$row getOrigin] row_x row_y
    if {abs($row_y + $height / 2 - $target_y) > $reach} {
      continue
    }
    set site [[$row getSite] getWidth]
    set orient [$row getOrient]
    set first [expr {max(0, int(($target_x - $reach - $row_x) / $site))}]
    set last [expr {min([$row getSiteCount] - $width / $site, int(($target_x + $reach - $row_x) / $site))}]
    for {set index $first} {$index <= $last} {incr index} {
      set x [expr {$row_x + $index * $site}]
      set distance [expr {abs($x + $width / 2 - $target_x) + abs($row_y + $height / 2 - $target_y)}]
      if {$distance >= $best_distance} {
        continue
      }
      if {[eco_overlaps [list $x $row_y [expr {$x + $width}] [expr {$row_y + $height}]] $cells 0]} {
        continue
      }
      set clear 1
      foreach box $pin_boxes {
        lassign $box bx1 by1 bx2 by2
        if {$orient eq "MX"} {
          set placed [list [expr {$x + $bx1}] [expr {$row_y + $height - $by2}] [expr {$x + $bx2}] [expr {$row_y + $height - $by1}]]
        } else {
          set placed [list [expr {$x + $bx1}] [expr {$row_y + $by1}] [expr {$x + $bx2}] [expr {$row_y + $by2}]]
        }
        if {[eco_overlaps $placed $wires $clearance]} {
          set clear 0
          break
        }
      }
      if {$clear} {
        set best [list $x $row_y $orient]
        set best_distance $distance
      }
    }
  }
  if {![llength $best]} {
    utl::error FLW 228 "No free site clear of M2 wires for [$inst getName] within $reach of its target."
  }
  lassign $best x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  utl::info FLW 229 [format "%s placed at (%.3f, %.3f) um %s, %.1f um from its target, clear of %d M2 wires." \
    [$inst getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $orient [expr {$best_distance / $dbu}] [llength $wires]]
}
