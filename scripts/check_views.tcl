set kind $::env(MFC_VIEW_KIND)
set block_name $::env(MFC_VIEW_TOP)
set corner $::env(MFC_VIEW_CORNER)
set views $::env(MFC_VIEW_FOLDER)
set work $::env(MFC_VIEW_WORK)
set library_corner [dict get {ss SS ff FF} $corner]

proc fail {text} {
  puts "FAIL $text"
  exit 1
}

# LIBRARIES
# The constraints are timed in OpenROAD, as sign-off times them, because
# at_mean_arrival leaves the SRAM macros out of the mean only where it finds
# them in the OpenROAD database. The netlist is linked there through the kit's
# LEF. The clock gates' Liberty is the copy repaired for shift mode where
# MFC_VIEW_LIBERTY_FOLDER names one (flow/icg_liberty.tcl).
if {$kind eq "constraints"} {
  set platform $::env(FLOW_HOME)/platforms/asap7
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram7_64x256.lef
}

# The routed block is read with the same cell views as the session that wrote
# its timing model.
if {$kind eq "model"} {
  read_liberty $views/${block_name}_$corner.lib
} else {
  source [file join [file dirname [file dirname [file normalize [info script]]]] flow/libraries.tcl]
  source [file join [file dirname [file dirname [file normalize [info script]]]] flow/icg_liberty.tcl]
  mfc_read_libraries $library_corner
  read_verilog $views/$block_name.v
}
set_cmd_units -time ps -capacitance fF

# DESIGN
# The routed block is linked as the top itself. Read into an instance of a
# wrapper, its SPEF leaves every port net partially unannotated, since the
# wrapper's port drives the net from outside the extracted network. The
# wrapper's own wires are ideal, so the context is the same.
if {$kind eq "model"} {
  read_verilog $work/top.v
  set top top
} else {
  set top $block_name
}
if {[catch {link_design $top} message]} {
  fail "link: $message"
}

# A leaf instance without a timing view is a black box. One without any
# connection is a physical cell (fill, decap, tap) and is counted apart.
set unresolved 0
set physical 0
set physical_cells {}
foreach instance [get_cells -hierarchical *] {
  if {[get_property $instance is_hierarchical]} continue
  if {[get_property $instance liberty_cell] ne "NULL"} continue
  if {[llength [get_pins -quiet -of_objects $instance]] == 0} {
    incr physical
    dict incr physical_cells [get_property $instance ref_name]
    continue
  }
  if {$unresolved < 20} {
    puts "UNRESOLVED [get_full_name $instance] [get_property $instance ref_name]"
  }
  incr unresolved
}
puts "FIGURE unresolved_instances $unresolved"
puts "FIGURE physical_instances $physical"
puts "FIGURE physical_cells [llength [dict keys $physical_cells]]"
puts "FIGURE leaf_instances [llength [get_cells -hierarchical *]]"
puts "PHYSICAL [lsort [dict keys $physical_cells]]"

# PARASITICS
# An unread input bit or an unused SRAM output drives no load and has no wire
# to extract, so such drivers are counted apart from the unannotated ones.
if {$kind eq "routed"} {
  read_spef $views/${block_name}_$corner.spef
  with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
  }
  puts $annotation

  set section ""
  set counts {unannotated 0 loadless 0 partially_unannotated 0 listed 0}
  foreach line [split $annotation "\n"] {
    if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
      set section unannotated
      dict incr counts listed $count
      continue
    }
    if {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
      set section partial
      dict set counts partially_unannotated $count
      continue
    }
    if {$section ne "unannotated" || ![regexp {^ (\S+)$} $line -> name]} continue
    set driver [get_pins -quiet $name]
    if {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
    } else {
      set net [get_nets -quiet -of_objects $driver]
    }
    set loads 0
    if {$net ne "" && $net ne "NULL"} {
      foreach pin [get_pins -quiet -of_objects $net] {
        if {$pin ne $driver} { incr loads }
      }
      set port [get_ports -quiet [get_full_name $net]]
      if {$port ne "" && [get_property $port direction] eq "output"} { incr loads }
    }
    if {$loads == 0} {
      dict incr counts loadless
    } else {
      dict incr counts unannotated
      puts "UNANNOTATED $name"
    }
  }
  dict for {key value} $counts {
    puts "FIGURE $key $value"
  }
}

# MODE CONSTRAINTS
# The view SDC of a mode is read as the top reads it, in a session that has
# nothing but the views: sourcing a file stops the session, no variable of the
# environment is left, and the top adds the driving cell that the integration
# notes give. The same mode's constraints are read as sign-off reads them,
# with the parasitics first, so that at_mean_arrival picks its pin on the
# routed clock tree. Both read the SPEF after the SDC, since a load set after
# the SPEF is timed wrongly until the SPEF is read again.
if {$kind in {constraints sdc}} {
  set mode $::env(MFC_VIEW_MODE)
  set root [file dirname [file dirname [file normalize [info script]]]]

  # Reference pins of the port budgets
  set references {}
  set unreferenced 0
  proc record_reference {words} {
    set index [lsearch -exact $words -reference_pin]
    if {$index < 0} {
      incr ::unreferenced
      return
    }
    set pin [lindex $words [expr {$index + 1}]]
    if {[catch {get_full_name $pin} name]} {
      set name [get_full_name [get_pins $pin]]
    }
    dict set ::references $name 1
  }
  foreach command {set_input_delay set_output_delay} {
    rename $command check_$command
    proc $command {args} "record_reference \$args\nuplevel 1 \[list check_$command {*}\$args\]"
  }

  if {$kind eq "constraints"} {
    read_spef $views/${block_name}_$corner.spef
    set ::clock_tree_built 1
    # The scan-enable mode is the functional constraints with scan enable free.
    set source_mode $mode
    if {$mode eq "scan_enable"} {
      set source_mode func
      set ::env(MFC_SCAN_ENABLE_FREE) 1
    }
    if {[catch {read_sdc $root/constraints/mfc_$source_mode.sdc} message]} {
      fail "read_sdc constraints/mfc_$source_mode.sdc: $message"
    }
    set_propagated_clock [all_clocks]
    puts "FIGURE_VALUE mean_arrival [mean_clock_arrival clk]"
  } else {
    set driver $::env(MFC_VIEW_DRIVER)
    rename source check_source
    proc source {args} {
      fail "the view SDC sources $args"
    }
    array unset ::env
    cd $views
    if {[catch {read_sdc $views/${block_name}_$mode.sdc} message]} {
      fail "read_sdc ${block_name}_$mode.sdc: $message"
    }
    eval $driver
  }
  read_spef $views/${block_name}_$corner.spef

  # Block and boundary figures
  # Arrival properties read before the first timing update crash OpenSTA, so
  # the slacks come first.
  puts "FIGURE_VALUE worst_setup_slack [worst_slack -max]"
  puts "FIGURE_VALUE worst_hold_slack [worst_slack -min]"
  puts "FIGURE_VALUE total_setup_slack [total_negative_slack -max]"
  puts "FIGURE_VALUE total_hold_slack [total_negative_slack -min]"
  puts "FIGURE unreferenced_delays $unreferenced"
  # Every register is rising-edge triggered, so one whose clock pin has no
  # rising arrival is unclocked in this mode.
  set clock_pins [all_registers -clock_pins]
  set unclocked 0
  foreach pin $clock_pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || abs($arrival) > 1e20} {
      incr unclocked
    }
  }
  puts "FIGURE register_clock_pins [llength $clock_pins]"
  puts "FIGURE unclocked_registers $unclocked"
  puts "FIGURE reference_pins [dict size $references]"
  foreach name [dict keys $references] {
    set pin [get_pins $name]
    puts "REFERENCE $name [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]"
  }
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set figures {}
    foreach property {slack_max slack_min arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} {
      set value [get_property [sta::find_pin $name] $property]
      lappend figures [expr {$value eq "" ? "none" : $value}]
    }
    puts "PORT $name [get_property $port direction] $figures"
  }
  puts DONE
  exit
}

# CONSTRAINTS
read_sdc $work/top.sdc

# BOUNDARY PATHS
# Each bit's worst path, first with the block's derates and then without them,
# since the timing model is written with the derates set aside.
set inputs {}
set outputs {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[regexp {^(in_tdata|in_tvalid|in_tuser|out_ready)(\[|$)} $name]} {
    lappend inputs $name
  } elseif {[regexp {^(out_data|out_valid|in_tready)(\[|$)} $name]} {
    lappend outputs $name
  }
}

proc report_bits {context} {
  foreach delay {max min} {
    foreach name $::inputs {
      set ends [find_timing_paths -from [get_ports $name] -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
      report_end $context $delay $name $ends
    }
    foreach name $::outputs {
      set ends [find_timing_paths -to [get_ports $name] -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
      report_end $context $delay $name $ends
    }
  }
}

proc report_end {context delay name ends} {
  set worst ""
  foreach end $ends {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    set worst none
  }
  puts "SLACK $context $delay $name $worst"
}

report_checks -from [get_ports in_tvalid] -path_delay min_max -format full_clock_expanded
report_checks -to [get_ports out_valid] -path_delay min_max -format full_clock_expanded
report_bits ocv

unset_timing_derate
report_bits nominal

puts DONE
exit
