# ROUTING OF THE CHANGED NETS
# A net that keeps its wires in a detailed route joins every worker that its
# wires cross, and the router looks for its pins at each wire end inside the
# worker. A wire of the first route can end on a pin whose access points all
# lie in the next worker, and the router then stops with DRT-1231 on a net
# that no change touched. So every other routed net is held as special
# wiring, which the router reads as fixed shapes, and only the changed nets
# are routed.
proc eco_hold_net {net} {
  set swire [odb::dbSWire_create $net ROUTED]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set paths [odb::dbWirePathItr]
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $swire $via $x $y STRIPE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] STRIPE
      }
    }
  }
  $net setSpecial
  return $swire
}

# KEEPOUTS maps a net's name to boxes {layer xmin ymin xmax ymax} (DBU) that
# the router reads as further fixed shapes of that net during this route
# only; the net's own wiring is not changed. The route repair of the hold ECO
# uses them (flow/eco_hold_sites.tcl); without them the route is as before.
proc eco_route_nets {nets results {keepouts {}}} {
  set block [ord::get_db_block]
  set changed [dict create]
  foreach net $nets {
    dict set changed [$net getName] $net
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }

  # A global route of the whole block gives the changed nets their guides.
  global_route -allow_congestion

  # The router writes its result over the wiring of every net, so a held
  # net's own wire is detached until the route is done.
  set held {}
  set extra {}
  set tech [[ord::get_db] getTech]
  foreach net [$block getNets] {
    if {[dict exists $changed [$net getName]]} {
      continue
    }
    $net clearGuides
    set wire [$net getWire]
    if {![$net isSpecial] && $wire ne "NULL"} {
      set swire [eco_hold_net $net]
      $wire detach
      lappend held [list $net $wire]
    } elseif {[dict exists $keepouts [$net getName]]} {
      set swire [odb::dbSWire_create $net ROUTED]
      lappend extra $swire
    } else {
      continue
    }
    if {[dict exists $keepouts [$net getName]]} {
      foreach box [dict get $keepouts [$net getName]] {
        lassign $box layer x1 y1 x2 y2
        odb::dbSBox_create $swire [$tech findLayer $layer] $x1 $y1 $x2 $y2 STRIPE
      }
    }
  }
  utl::info FLW 240 "[dict size $changed] changed nets to route, [llength $held] nets held."

  # With the first route's access points left in the database, the router
  # crashed when it wrote its own back (signal 11 in dbITerm::setAccessPoint).
  # All are cleared, and the router finds those of the changed nets again.
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
    $inst setPinAccessIdx -1
  }
  dict for {name master} $masters {
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        for {set index 0} {$index < 16} {incr index} {
          $mpin clearPinAccess $index
        }
      }
    }
  }
  foreach access_point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $access_point
  }

  detailed_route -droute_end_iter 64 -verbose 1 -output_drc $results/eco_route_drc.rpt
  set violations [detailed_route_num_drvs]

  foreach swire $extra {
    odb::dbSWire_destroy $swire
  }
  foreach item $held {
    lassign $item net wire
    $net destroySWires
    $net clearSpecial
    $wire attach $net
  }

  set unrouted {}
  dict for {name net} $changed {
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend unrouted $name
    }
  }
  utl::info FLW 241 "Detailed route of the changed nets: $violations violations, [llength $unrouted] nets without wires."
  if {$violations > 0 || [llength $unrouted] > 0} {
    utl::error FLW 242 "Changed nets not routed clean ([join [lrange $unrouted 0 9] {, }])."
  }
}
