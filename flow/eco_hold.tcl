set results $::env(MFC_ECO_RESULTS)
# A later pass starts from the result of the one before it.
set start $results/6_1_clock_vt
set result $results/6_2_hold
if {[info exists ::env(MFC_HOLD_PASS)] && $::env(MFC_HOLD_PASS) ne ""} {
  set start $::env(MFC_HOLD_START)
  set result $::env(MFC_HOLD_RESULT)
}

# LIBRARIES
source flow/libraries.tcl
define_corners ss ff
mfc_read_libraries SS ss
mfc_read_libraries FF ff

# DESIGN
read_db $start.odb
set db [ord::get_db]
set block [ord::get_db_block]
set ::clock_tree_built 1

# PARASITICS AND CONSTRAINTS
# Scan enable is left free, so that the shift paths into the scan inputs are
# timed together with the functional ones.
# A design whose settings give MFC_ECO_PARASITICS_FIRST reads them before the
# constraints, so that at_mean_arrival measures the clock arrivals on the
# extracted wires, as sign-off does, and port paths are timed as there.
set parasitics_first [expr {[info exists ::env(MFC_ECO_PARASITICS_FIRST)] && $::env(MFC_ECO_PARASITICS_FIRST) eq "1"}]
if {$parasitics_first} {
  read_spef -corner ss $start.spef
  read_spef -corner ff $start.spef
}
read_sdc constraints/mfc_func.sdc
set_propagated_clock [all_clocks]
if {!$parasitics_first} {
  read_spef -corner ss $start.spef
  read_spef -corner ff $start.spef
}

proc worst {side corner} {
  set ends [find_timing_paths -path_delay $side -corner $corner -group_path_count 1 -endpoint_path_count 1]
  return [expr {[llength $ends] ? [[lindex $ends 0] slack] * 1e12 : "none"}]
}

# TARGET
# The target leaves 5 ps above the block's 10 ps aim for flat timing at the
# top. A BUFx2 RVT adds about 8 ps at FF and 20 ps at SS, and an endpoint
# takes as many as its hold deficit needs while its setup slack at SS stays
# 30 ps above the block's worst.
set target 15.0
set buffer_ff 8.0
set buffer_ss 20.0
set buffer_cell BUFx2_ASAP7_75t_R
set setup_before [worst max ss]
set hold_before [worst min ff]
set guard [expr {$setup_before + 30.0}]

set ends {}
foreach path_end [find_timing_paths -path_delay min -corner ff -slack_max $target -group_path_count 1000000 \
                    -endpoint_path_count 1] {
  lappend ends [list [get_full_name [get_property $path_end endpoint]] [expr {[$path_end slack] * 1e12}]]
}
utl::info FLW 190 [format "Before the ECO: setup %.1f ps at SS, hold %.1f ps at FF, %d endpoints under %.1f ps." \
  $setup_before $hold_before [llength $ends] $target]

# INSERTION
# Fillers make room for the new buffers and are placed again after the route.
# A design whose settings give MFC_HOLD_ROUTE as changed routes only the
# changed nets and holds every other wire as it is, so the incremental global
# route is left out there.
set route_mode all
if {[info exists ::env(MFC_HOLD_ROUTE)] && $::env(MFC_HOLD_ROUTE) ne ""} {
  set route_mode $::env(MFC_HOLD_ROUTE)
}
if {$route_mode ni {all changed}} {
  utl::error FLW 193 "MFC_HOLD_ROUTE is $route_mode, not all or changed."
}
remove_fillers
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
if {$route_mode eq "all"} {
  global_route -start_incremental
}

# A buffer goes between the endpoint and its net, next to the endpoint's
# pin, and a second one between the first and the endpoint.
set prefix hold_eco
if {[info exists ::env(MFC_HOLD_PASS)] && $::env(MFC_HOLD_PASS) > 1} {
  set prefix hold_eco_pass$::env(MFC_HOLD_PASS)
}
proc insert_delay {iterm master index} {
  set block [ord::get_db_block]
  set net [$iterm getNet]
  set buffer [odb::dbInst_create $block $master ${::prefix}_$index]
  set output [odb::dbNet_create $block ${::prefix}_net_$index]
  $iterm disconnect
  $iterm connect $output
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [$box xMin]
    set y [$box yMin]
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return [list $net $output]
}

set old_insts [$block getInsts]
set master [$db findMaster $buffer_cell]
set changed_nets {}
set inserted 0
set skipped {}
foreach end $ends {
  lassign $end pin_name slack
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    lappend skipped "$pin_name (port)"
    continue
  }
  set setup [get_property $pin slack_max]
  set count [expr {int(ceil(($target - $slack) / $buffer_ff))}]
  while {$count > 0 && (![string is double -strict $setup] || $setup - $count * $buffer_ss < $guard)} {
    incr count -1
  }
  if {$count == 0} {
    lappend skipped [format "%s (hold %.1f, setup %s)" $pin_name $slack $setup]
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  for {set step 0} {$step < $count} {incr step} {
    incr inserted
    foreach net [insert_delay $iterm $master $inserted] {
      if {[lsearch -exact $changed_nets $net] < 0} {
        lappend changed_nets $net
      }
    }
  }
}
global_connect
utl::info FLW 191 [format "%d buffers inserted at %d endpoints, %d endpoints left as they are." \
  $inserted [expr {[llength $ends] - [llength $skipped]}] [llength $skipped]]
foreach item $skipped {
  utl::info FLW 192 "Left as it is: $item."
}
if {$route_mode eq "changed" && $inserted == 0} {
  utl::info FLW 197 "No buffer inserted, so no database is written."
  exit
}

# LEGALIZATION
# Only the new buffers move, so every other cell keeps its routing.
foreach inst $old_insts {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst $old_insts {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
if {$route_mode eq "changed"} {
  source flow/eco_hold_sites.tcl
  set buffers {}
  for {set index 1} {$index <= $inserted} {incr index} {
    lappend buffers [$block findInst ${prefix}_$index]
  }
  hold_place_clear $buffers $changed_nets

  # The placer keeps the sites of its last run until it reads the database
  # again, and the fillers would go to the buffers' old sites. A run with
  # every other cell locked reads the new ones, and no buffer may move in it.
  set sites {}
  foreach inst $buffers {
    lappend sites [$inst getLocation]
  }
  foreach inst $old_insts {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst $old_insts {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  foreach inst $buffers site $sites {
    if {[$inst getLocation] ne $site} {
      utl::error FLW 196 "[$inst getName] moved from $site to [$inst getLocation] in the second legalization."
    }
  }
}

# ROUTING
# Every signal wire is routed again from the guides, those of the changed nets
# from the incremental global route. A detailed route of the changed nets
# alone stopped with DRT-1231 on a scan input whose net it had not touched.
# In the changed mode the other nets are held as fixed wiring, which avoids
# that stop, as in the release 1.1 ECO.
set handle [open ${result}_changed_nets.txt w]
foreach net $changed_nets {
  puts $handle [$net getName]
}
close $handle
if {$route_mode eq "changed"} {
  source flow/eco_route.tcl
  eco_route_nets $changed_nets $results
} else {
  foreach net $changed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -droute_end_iter 64 -verbose 1 -output_drc $results/6_2_hold_drc.rpt
}

# FILL
# As in the flow, the fillers follow the detailed route, so that they take
# no pin access away from the cells beside them.
set fill_cells {}
foreach vt {L R SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
global_connect
check_placement

# FINAL VIEWS
write_db $result.odb.new
source flow/final_views.tcl
file rename -force $result.odb.new $result.odb
exit
