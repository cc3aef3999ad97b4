source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_place_gp.odb 2_floorplan.sdc

proc unit_of {pin_name} {
  if {[regexp {^([^/.]+)[/.]} $pin_name -> unit]} {
    return $unit
  }
  return $::env(DESIGN_NAME)
}

proc report_stage {title} {
  estimate_parasitics -placement
  puts "\n$title"
  foreach corner {slow fast} {
    set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]
    puts [format "  %s: worst setup slack %.1f ps, worst hold slack %.1f ps" $corner $setup $hold]
  }
  puts [format "  setup TNS %.0f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]

  # Failing endpoints by unit, with the worst of each.
  set failing [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set endpoint [get_full_name [get_property $path endpoint]]
    set startpoint [get_full_name [get_property $path startpoint]]
    set slack [get_property $path slack]
    set key "[unit_of $startpoint] -> [unit_of $endpoint]"
    if {![dict exists $failing $key]} {
      dict set failing $key [list 0 $slack $startpoint $endpoint]
    }
    lassign [dict get $failing $key] count worst start end
    dict set failing $key [list [incr count] $worst $start $end]
  }
  puts "  failing setup endpoints by unit (from -> to: count, worst, its path):"
  foreach key [lsort [dict keys $failing]] {
    lassign [dict get $failing $key] count worst start end
    puts [format "    %-40s %6d %8.1f ps  %s -> %s" $key $count $worst $start $end]
  }
}

report_stage "AFTER GLOBAL PLACEMENT"
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -digits 1

# The resizer's first pass buffers the scan enable and other wide nets,
# which global placement only estimates. It changes nothing on disk here.
repair_design
report_stage "AFTER REPAIR_DESIGN, IN THIS SESSION ONLY"
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -digits 1
