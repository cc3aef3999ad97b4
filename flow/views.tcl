# One corner a session, since with several corners loaded the fast timing
# model gets the slow clock-to-output and hides hold misses at the top.
set corner $::env(MFC_VIEW_CORNER)
set out $::env(MFC_VIEW_FOLDER)
set platform $::env(FLOW_HOME)/platforms/asap7
set library_corner [dict get {ss SS ff FF} $corner]

# LIBRARIES
source flow/libraries.tcl
mfc_read_libraries $library_corner

# DESIGN AND CONSTRAINTS
# The timing model is written without the port driving cell, whose delay
# write_timing_model would otherwise add to every arc.
read_db $::env(MFC_VIEW_DB)
set top [[ord::get_db_block] getName]
set ::env(MFC_VIEW) 1
set ::clock_tree_built 1
read_sdc constraints/mfc_func.sdc
set_propagated_clock [all_clocks]

# PARASITICS
source flow/final_report_pre.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/${top}_$corner.spef
read_spef $out/${top}_$corner.spef

# VIEWS
write_timing_model $out/${top}_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $out/$top.lef

  # The obstructions reach only as far as the block's own shapes, which stop
  # 2.1 um short of the north edge, so each is widened to the whole outline.
  set die [[ord::get_db_block] getDieArea]
  set units [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set outline [format "RECT  %g %g %g %g ;" [expr {[$die xMin] / $units}] [expr {[$die yMin] / $units}] \
    [expr {[$die xMax] / $units}] [expr {[$die yMax] / $units}]]
  set handle [open $out/$top.lef]
  set lines [split [read $handle] "\n"]
  close $handle
  set obstruction 0
  set widened {}
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set obstruction 1
    } elseif {$obstruction && [regexp {^\s*END\s*$} $line]} {
      set obstruction 0
    } elseif {$obstruction && [regexp {^(\s*)RECT\s} $line -> indent]} {
      set line "$indent$outline"
    }
    lappend widened $line
  }
  set handle [open $out/$top.lef w]
  puts -nonewline $handle [join $widened "\n"]
  close $handle

  # Fillers, decaps and taps have no timing view, so the netlist leaves them
  # out, as the flow's final netlist does.
  set physical_only {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set signal_pins 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" || [$mterm getSigType] eq "CLOCK"} {
          incr signal_pins
        }
      }
      if {$signal_pins == 0 && ![$master isBlock]} {
        lappend physical_only [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_only $out/$top.v
}
report_checks -path_delay min_max -format end -group_path_count 1
exit
