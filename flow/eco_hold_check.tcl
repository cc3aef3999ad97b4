set results $::env(MFC_ECO_RESULTS)
source flow/eco_util.tcl

# LIBRARIES
source flow/libraries.tcl
define_corners ss ff
mfc_read_libraries SS ss
mfc_read_libraries FF ff

# DESIGN AND CONSTRAINTS
read_db $results/6_1_eco.odb
set ::clock_tree_built 1
read_sdc constraints/mfc_func.sdc
set_propagated_clock [all_clocks]
read_spef -corner ss $results/6_1_eco.spef
read_spef -corner ff $results/6_1_eco.spef

# ENDPOINTS
# The ECO's new data and scan connections keep the hold target of the 1.0
# hold ECO at FF.
set target 15.0
set handle [open $results/eco_endpoints.txt]
set names [split [string trim [read $handle]] "\n"]
close $handle
set report [open $results/6_2_eco_hold.txt.new w]
set failed 0
foreach name $names {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    utl::error FLW 230 "Pin $name is not in the timing graph."
  }
  set path [find_timing_paths -path_delay min -corner ff -to $pin -group_path_count 1 -endpoint_path_count 1]
  if {![llength $path]} {
    utl::error FLW 231 "No hold path ends at $name."
  }
  set slack [expr {[[lindex $path 0] slack] * 1e12}]
  set verdict [expr {$slack >= $target ? "pass" : "FAIL"}]
  if {$slack < $target} {
    incr failed
  }
  puts $report [format "%s hold at FF %.1f ps %s" $name $slack $verdict]
  utl::info FLW 232 [format "Hold at FF of %s: %.1f ps (%s)." $name $slack $verdict]
}
set setup [eco_worst max ss]
set hold [eco_worst min ff]
puts $report [format "block setup at SS %.1f ps, hold at FF %.1f ps" $setup $hold]
close $report
utl::info FLW 233 [format "Block: setup %.1f ps at SS, hold %.1f ps at FF." $setup $hold]
if {$failed} {
  utl::error FLW 234 "$failed endpoints of the ECO lie under the hold target of $target ps."
}
file rename -force $results/6_2_eco_hold.txt.new $results/6_2_eco_hold.txt
exit
