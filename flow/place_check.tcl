set results $::env(RESULTS_DIR)
set failures {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL: $message"
}

# DESIGN
read_db $results/3_3_place_gp.odb

# FLOW LOGS
# The stages read the SDC as well, and a name in it that matches nothing
# shows in their logs as a warning that quotes the name.
set stage_logs [glob -nocomplain $::env(LOG_DIR)/1_synth.log $::env(LOG_DIR)/2_*.log $::env(LOG_DIR)/3_*.log]
if {![llength $stage_logs]} {
  fail "no stage logs in $::env(LOG_DIR)"
}
foreach log_file $stage_logs {
  set stream [open $log_file]
  foreach line [regexp -all -inline -line {^.*WARNING STA-\d+\].*(?:'[^']*' not found|no valid objects).*$} [read $stream]] {
    fail "[file tail $log_file]: $line"
  }
  close $stream
}

# MACROS
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 6} {
  fail "[llength $macros] macros, not 6"
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    fail "$name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMax] > [$other_box xMin] && [$other_box xMax] > [$box xMin] &&
        [$box yMax] > [$other_box yMin] && [$other_box yMax] > [$box yMin]} {
      fail "$name overlaps [$other getName]"
    }
  }
}

# SUPPLY
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      fail "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}

# LEGAL COPY
# Global placement leaves cells off the rows, so the grid and the placement
# rules are judged on a legalized copy held in this session only.
detailed_placement
sta::redirect_string_begin
set illegal [catch {check_placement -verbose} message]
set report [string trim [sta::redirect_string_end]]
if {$illegal} {
  fail "check_placement after legalization: $message\n$report"
}

# The kit gives M8 and M9 no resistance, which the grid analysis refuses.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $::env(REPORTS_DIR)/place_check_grid_$net.rpt} message]} {
    fail "check_power_grid on $net: $message"
  }
}

if {[llength $failures]} {
  puts "place-check: [llength $failures] failures"
  exit 1
}
puts "place-check: clean"
