set corner $::env(MFC_TIMING_CORNER)
set work $::env(MFC_TIMING_WORK)
set platform $::env(FLOW_HOME)/platforms/asap7

proc figure {name value} {
  puts "FIGURE $::corner $name $value"
}

proc note {text} {
  puts "NOTE $::corner $text"
}

# LIBRARIES
# The same views as the flow's slow and fast corners, with the macro's single view in both.
set tag [dict get {ss SS ff FF} $corner]
foreach vt {LVT RVT SLVT} {
  foreach view [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                  OA_${vt}_${tag}_nldm_211120.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
                  SEQ_${vt}_${tag}_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$view
  }
}
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib

read_db $::env(MFC_TIMING_DATABASE)
set block [ord::get_db_block]

# CLOCK TREE
# The tree builder names its buffers clkbuf*, so a database without them has ideal clocks only.
set tree_buffers [llength [get_cells -quiet clkbuf*]]
figure clock_tree_buffers $tree_buffers
if {$tree_buffers > 0} {
  set ::clock_tree_built 1
}

# CONSTRAINTS
read_sdc $::env(MFC_TIMING_SDC)
if {$tree_buffers > 0} {
  set_propagated_clock [all_clocks]
}

# PARASITICS
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[info exists ::env(MFC_TIMING_SPEF)] && $::env(MFC_TIMING_SPEF) ne ""} {
  read_spef $::env(MFC_TIMING_SPEF)
  note "parasitics from $::env(MFC_TIMING_SPEF)"
} elseif {$routed} {
  source $::env(MFC_TIMING_LAYER_RC)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $work/extracted_$corner.spef
  read_spef $work/extracted_$corner.spef
  note "parasitics extracted from the routing"
} else {
  source $::env(MFC_TIMING_LAYER_RC)
  estimate_parasitics -placement
  note "parasitics estimated from placement, the database is not routed"
}

# CLOCK SKEW
# Each sink's latency is taken midway between its early and late arrival, so the derates
# do not widen the spread. Flip-flops and SRAM clock pins are measured together.
set sinks {}
set sram_names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set clock_pin [sta::find_pin [$inst getName]/clk]
    if {$clock_pin eq "NULL"} {
      puts "ERROR macro [$inst getName] has no clk pin"
      exit 1
    }
    lappend sinks $clock_pin
    lappend sram_names [get_full_name $clock_pin]
  }
}
set sram_sinks [llength $sinks]

# The macros count as registers too, and are left out of this list.
set flop_sinks 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[get_full_name $pin] ni $sram_names} {
    lappend sinks $pin
    incr flop_sinks
  }
}
figure skew_flop_sinks $flop_sinks
figure skew_sram_sinks $sram_sinks

if {$tree_buffers > 0} {
  set earliest ""
  set latest ""
  set unclocked 0
  foreach pin $sinks {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6} {
      incr unclocked
      continue
    }
    set latency [expr {($late + $early) / 2.0}]
    if {$earliest eq "" || $latency < [lindex $earliest 0]} {
      set earliest [list $latency [get_full_name $pin]]
    }
    if {$latest eq "" || $latency > [lindex $latest 0]} {
      set latest [list $latency [get_full_name $pin]]
    }
  }
  figure skew_unclocked_sinks $unclocked
  figure skew_ps [format %.1f [expr {[lindex $latest 0] - [lindex $earliest 0]}]]
  note [format "earliest sink %s at %.1f ps, latest %s at %.1f ps" [lindex $earliest 1] [lindex $earliest 0] \
    [lindex $latest 1] [lindex $latest 0]]
} else {
  note "no clock tree, so no skew"
}

# CELLS, VT AND HOLD BUFFERS
# Physical-only cells (taps, end caps, fillers, decaps) and macros are not counted.
if {$corner eq "ss"} {
  set hold_pattern $::env(MFC_TIMING_HOLD_PATTERN)
  set cells 0
  set slvt_cells 0
  set cell_area 0.0
  set hold_buffers 0
  set hold_area 0.0
  set hold_other {}
  set units [expr {double([$block getDbUnitsPerMicron])}]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[$master isBlock] || [string match *WELLTAP* [$master getType]] || [string match *ENDCAP* [$master getType]]
        || [string match *SPACER* [$master getType]] || [regexp {^(TAPCELL|FILLER|DECAP)} $master_name]} {
      continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / $units / $units}]
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_ASAP7_75t_SL $master_name]} {
      incr slvt_cells
    }
    if {[string match $hold_pattern [$inst getName]]} {
      incr hold_buffers
      set hold_area [expr {$hold_area + $area}]
      if {![regexp {^(BUF|HB)} $master_name]} {
        lappend hold_other "[$inst getName] ($master_name)"
      }
    }
  }
  figure cells $cells
  figure slvt_cells $slvt_cells
  figure cell_area_um2 [format %.2f $cell_area]
  figure hold_buffers $hold_buffers
  figure hold_buffer_area_um2 [format %.3f $hold_area]
  figure hold_matches_not_buffers [llength $hold_other]
  if {[llength $hold_other]} {
    note "instances named like hold buffers that are not buffers: [lrange $hold_other 0 9]"
  }
}

# STALL AND BROADCAST REGISTERS
# The ready copies are the flip-flops whose data input out_ready reaches through buffers only.
# The broadcast registers are those that drive the broadcast bus of the lanes, also through
# buffers and inverters only.
proc buffer_like {master_name} {
  return [regexp {^(BUF|HB|INV|CKINV)} $master_name]
}

set ready_copies {}
set pending [list [[$block findBTerm out_ready] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential] && [[$iterm getMTerm] getName] eq "D"} {
      lappend ready_copies $inst
    } elseif {[buffer_like [$master getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend pending [$output getNet]
        }
      }
    }
  }
}
figure ready_copies [llength $ready_copies]

set broadcast_registers {}
set broadcast_bits 0
set broadcast_bad {}
foreach net [$block getNets] {
  set name [string map {\\ ""} [$net getName]]
  if {![regexp {(^|[/.])broadcast\[\d+\]$} $name]} {
    continue
  }
  incr broadcast_bits
  set driver [$net getFirstOutput]
  while {$driver ne "NULL" && [buffer_like [[[$driver getInst] getMaster] getName]]} {
    set source "NULL"
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal]} {
        set source [$input getNet]
      }
    }
    set driver [expr {$source eq "NULL" ? "NULL" : [$source getFirstOutput]}]
  }
  if {$driver eq "NULL"} {
    lappend broadcast_bad $name
  } elseif {[[[$driver getInst] getMaster] isSequential]} {
    set inst [$driver getInst]
    if {[lsearch -exact $broadcast_registers $inst] < 0} {
      lappend broadcast_registers $inst
    }
  } elseif {![regexp {^TIE} [[[$driver getInst] getMaster] getName]]} {
    lappend broadcast_bad "$name ([[[$driver getInst] getMaster] getName])"
  }
}
figure broadcast_bits $broadcast_bits
figure broadcast_registers [llength $broadcast_registers]
figure broadcast_bits_not_registered [llength $broadcast_bad]
if {[llength $broadcast_bad]} {
  note "broadcast bits not driven by a register: [lrange $broadcast_bad 0 9]"
}

# GROUP SLACK
# Scan inputs are left out, since the chain from these registers is timed in shift mode.
set starts {}
foreach inst [concat $ready_copies $broadcast_registers] {
  lappend starts [sta::find_pin [$inst getName]/CLK]
}
if {[llength $starts] == 0} {
  note "no stall or broadcast register found"
} else {
  foreach {side label} {max setup min hold} {
    set ends [find_timing_paths -from $starts -path_delay $side -group_path_count 1000000 \
      -endpoint_path_count 1 -unconstrained]
    set worst ""
    set worst_pin ""
    set counted 0
    set unconstrained 0
    set kinds [dict create]
    foreach path_end $ends {
      set pin [$path_end pin]
      set pin_name [get_property $pin lib_pin_name]
      if {$pin_name in {SI SE}} {
        continue
      }
      if {[$path_end is_unconstrained]} {
        incr unconstrained
        continue
      }
      incr counted
      dict incr kinds $pin_name
      set slack [expr {[$path_end slack] * 1e12}]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set worst_pin [get_full_name $pin]
      }
    }
    figure group_${label}_endpoints $counted
    figure group_${label}_unconstrained $unconstrained
    if {$worst ne ""} {
      figure group_${label}_slack_ps [format %.1f $worst]
      note "group $label worst at $worst_pin, endpoints by pin: $kinds"
    }
  }
}

puts "DONE $corner"
