set results $::env(MFC_ECO_RESULTS)

# LIBRARIES
source flow/libraries.tcl
define_corners ss ff
mfc_read_libraries SS ss
mfc_read_libraries FF ff

# DESIGN
read_db $results/6_2_hold.odb
set db [ord::get_db]
set block [ord::get_db_block]
set ::clock_tree_built 1

# PARASITICS AND CONSTRAINTS
# A design whose settings give MFC_ECO_PARASITICS_FIRST reads them before the
# constraints, so that at_mean_arrival measures the clock arrivals on the
# extracted wires, as sign-off does, and port paths are timed as there.
# Flavour swaps change no wire, so the extraction holds for the result too.
set parasitics_first [expr {[info exists ::env(MFC_ECO_PARASITICS_FIRST)] && $::env(MFC_ECO_PARASITICS_FIRST) eq "1"}]
if {$parasitics_first} {
  read_spef -corner ss $results/6_2_hold.spef
  read_spef -corner ff $results/6_2_hold.spef
}
read_sdc constraints/mfc_func.sdc
set_propagated_clock [all_clocks]
if {!$parasitics_first} {
  read_spef -corner ss $results/6_2_hold.spef
  read_spef -corner ff $results/6_2_hold.spef
}

proc worst {side corner} {
  set ends [find_timing_paths -path_delay $side -corner $corner -group_path_count 1 -endpoint_path_count 1]
  return [expr {[llength $ends] ? [[lindex $ends 0] slack] * 1e12 : "none"}]
}

# TARGET
# The hold ECO can route every wire again, which moves setup at SS by a few
# picoseconds either way. The setup slack before it, from its log, is the
# target here, and no swap may bring a path through the cell within 20 ps of
# hold at FF.
set handle [open $::env(MFC_HOLD_LOG)]
set found [regexp {Before the ECO: setup (-?[0-9.]+) ps at SS, hold (-?[0-9.]+) ps at FF} [read $handle] -> \
  target hold_reference]
close $handle
if {!$found} {
  utl::error FLW 200 "The hold ECO's log gives no setup slack before the ECO."
}
set hold_guard 20.0
set setup_before [worst max ss]
set hold_before [worst min ff]
utl::info FLW 201 [format "Before the swaps: setup %.1f ps at SS against a target of %.1f ps, hold %.1f ps at FF." \
  $setup_before $target $hold_before]

# SWAPS
# On each path under the target, the cell with the longest delay that has a
# faster flavour and room for hold takes it. The flavours share footprint
# and pins, so the routing stays as it is.
proc faster_twin {master_name} {
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master_name -> stem]} {
    return "NULL"
  }
  return [[ord::get_db] findMaster ${stem}SL]
}

set swapped {}
for {set round 1} {$round <= 10} {incr round} {
  set ends [find_timing_paths -path_delay max -corner ss -slack_max $target -group_path_count 1000 \
    -endpoint_path_count 1]

  # Cell outputs and their delays first, since a slack query discards the paths.
  set paths {}
  foreach path_end $ends {
    set stages {}
    set previous ""
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {[get_property $pin direction] eq "output" && [get_ports -quiet [get_full_name $pin]] eq ""
          && $previous ne ""} {
        lappend stages [list [get_full_name $pin] [expr {$arrival - $previous}]]
      }
      set previous $arrival
    }
    lappend paths $stages
  }

  set chosen {}
  foreach stages $paths {
    foreach stage [lsort -real -decreasing -index 1 $stages] {
      set pin [get_pins [lindex $stage 0]]
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {[$inst isBlock] || [lsearch -exact $chosen $inst] >= 0} {
        continue
      }
      set twin [faster_twin [[$inst getMaster] getName]]
      set hold [get_property $pin slack_min]
      if {$twin ne "NULL" && [string is double -strict $hold] && $hold > $hold_guard} {
        lappend chosen $inst
        lappend swapped [list [$inst getName] [[$inst getMaster] getName] [$twin getName]]
        break
      }
    }
  }
  foreach inst $chosen {
    $inst swapMaster [faster_twin [[$inst getMaster] getName]]
  }
  utl::info FLW 202 [format "Round %d: %d endpoints under %.1f ps at SS, %d cells swapped to SLVT." \
    $round [llength $ends] $target [llength $chosen]]
  if {[llength $chosen] == 0} {
    break
  }
}

set setup_after [worst max ss]
set hold_after [worst min ff]
utl::info FLW 203 [format "After the swaps: setup %.1f ps at SS, hold %.1f ps at FF, %d cells swapped." \
  $setup_after $hold_after [llength $swapped]]
foreach swap $swapped {
  utl::info FLW 204 "Swapped [join $swap { }]."
}
if {$hold_after < $hold_before} {
  utl::error FLW 205 [format "Hold at FF fell from %.1f to %.1f ps." $hold_before $hold_after]
}

# FINAL VIEWS
write_db $results/6_3_setup.odb.new
source flow/final_views.tcl
file rename -force $results/6_3_setup.odb.new $results/6_3_setup.odb
exit
