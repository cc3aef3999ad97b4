# One corner is loaded, SS, where the skew target binds. The taps were
# chosen at the clock tree stage from placement parasitics. This stage moves
# each SRAM clock buffer along the chain of its tree again, one buffer stage
# at a time, by the extracted arrivals of the routed block.
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {LVT RVT SLVT} {
  foreach file [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*] {
    if {![string match *DFFHQN* $file] && ![string match *_ccs_* $file]} {
      read_liberty $file
    }
  }
}
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
read_db $::env(MFC_ECO_INPUT)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc constraints/mfc_func.sdc
set_propagated_clock [all_clocks]

# PARASITICS
source flow/final_report_pre.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

proc mfc_arrival {pin_name} {
  set pin [sta::find_pin $pin_name]
  return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
}

proc mfc_driver_input {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    return ""
  }
  return [[$driver getInst] findITerm A]
}

set arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] ne "fakeram7_64x256"} {
    lappend arrivals [mfc_arrival [get_full_name $pin]]
  }
}
set arrivals [lsort -real $arrivals]
set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]

# TAPS
# Up the tree is the driver's input net. Down the tree is the net of the
# next buffer in the chain, the one load of the tap net that is itself a
# chain buffer with a single clock load of the same kind.
set changed_nets {}
set edits {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set buffer [[[[$inst findITerm clk] getNet] getFirstOutput] getInst]
  set input [$buffer findITerm A]
  set tap [$input getNet]
  set sram_arrival [mfc_arrival [$inst getName]/clk]
  set error [expr {$sram_arrival - $median}]
  set chosen $tap
  set shift 0.0

  if {$error > 0} {
    set up [mfc_driver_input $tap]
    if {$up ne ""} {
      set step [expr {[mfc_arrival [[$up getInst] getName]/Y] - [mfc_arrival [[$up getInst] getName]/A]}]
      if {abs($error - $step) < abs($error)} {
        set chosen [$up getNet]
        set shift [expr {-$step}]
      }
    }
  } else {
    foreach iterm [$tap getITerms] {
      set load [$iterm getInst]
      if {[$iterm isInputSignal] && $load ne $buffer && [string match delaybuf_* [$load getName]]} {
        set step [expr {[mfc_arrival [$load getName]/Y] - [mfc_arrival [$load getName]/A]}]
        if {abs($error + $step) < abs($error)} {
          set chosen [[$load findITerm Y] getNet]
          set shift $step
        }
      }
    }
  }

  utl::info FLW 170 [format "%s clock at %.1f ps against a median of %.1f ps, tap %s moves to %s (%+.1f ps)." \
    [$inst getName] $sram_arrival $median [$tap getName] [$chosen getName] $shift]
  if {$chosen ne $tap} {
    lappend edits $input $chosen
    foreach net [list $tap $chosen] {
      if {$net ni $changed_nets} {
        lappend changed_nets $net
      }
    }
  }
}

# INCREMENTAL ROUTE
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental
foreach {input net} $edits {
  $input disconnect
  $input connect $net
}
foreach net $changed_nets {
  odb::dbWire_destroy [$net getWire]
}
global_route -end_incremental
detailed_route -droute_end_iter 64 -verbose 1 -output_drc $::env(MFC_ECO_OUTPUT).drc.rpt
write_db $::env(MFC_ECO_OUTPUT)
exit
