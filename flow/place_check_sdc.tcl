set results $::env(RESULTS_DIR)
set mode $::env(PLACE_CHECK_MODE)
set failures 0

# MODE
# func and shift are read as sign-off reads them, flow as the flow reads the
# functional SDC, with scan enable free.
set sdc [dict get {func constraints/mfc_func.sdc flow constraints/mfc_func.sdc shift constraints/mfc_shift.sdc} $mode]
if {$mode ne "flow"} {
  unset -nocomplain ::env(MFC_SCAN_ENABLE_FREE)
}

# DESIGN
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $results/3_3_place_gp.odb
source $::env(LAYER_PARASITICS_FILE)

# CONSTRAINTS
# Any warning while the SDC is read, such as a name that matches nothing,
# fails the check.
set log_file $::env(LOG_DIR)/place_check_${mode}_sdc.log
sta::redirect_file_begin $log_file
set read_error [catch {read_sdc -echo $sdc} message]
sta::redirect_file_end
if {$read_error} {
  puts "FAIL: $mode: $sdc does not read: $message"
  incr failures
}
set stream [open $log_file]
foreach warning [regexp -all -inline -line {^.*WARNING.*$} [read $stream]] {
  puts "FAIL: $mode: $warning"
  incr failures
}
close $stream

# UNCONSTRAINED ENDPOINTS
# In shift mode OpenSTA passes no clock edge through a clock gate whose test
# enable is held at 1, so every gated register reads as unconstrained there.
# The flow mode times the same shift paths with scan enable free.
estimate_parasitics -placement
if {$mode ne "shift"} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
  set report [string trim [sta::redirect_string_end]]
  if {$report ne ""} {
    puts "FAIL: $mode: check_setup reports\n$report"
    incr failures
  }
}

puts [format "%s: worst setup slack %.1f ps, worst hold slack %.1f ps" $mode \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
if {$failures} {
  exit 1
}
