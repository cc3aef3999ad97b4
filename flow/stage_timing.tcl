# Worst setup and hold slack of a stage's database at SS and FF, read with the
# sign-off constraints of the functional mode. A globally routed database is
# routed again here for its parasitics, since the database keeps no routes.
set results $::env(RESULTS_DIR)
set stage $::env(MFC_STAGE)
unset -nocomplain ::env(MFC_SCAN_ENABLE_FREE)

# DESIGN
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $results/$stage.odb
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built [expr {![string match 3_* $stage]}]
read_sdc constraints/mfc_func.sdc
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# PARASITICS
if {[string match 5_1_* $stage]} {
  source $::env(FASTROUTE_TCL)
  pin_access
  global_route
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# SLACK
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts [format "%s %s: worst setup slack %.1f ps, worst hold slack %.1f ps" $stage $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -digits 1
