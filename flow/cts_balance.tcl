# UNGATED BRANCH AND SRAM CLOCKS
# The tree builder pads the branch of the ungated port registers with a chain
# of delay buffers up to the latency of its deepest gated branch, after the
# bulk of the flip-flops, and the SRAM clock buffers hang on that branch too.
# An SRAM buffer also drives a 25 fF pin over a longer wire than a leaf
# buffer. From one timing snapshot, buffers are taken off the start of the
# chain until the port registers arrive with the median flip-flop, and each
# SRAM buffer is moved to the net up its tree that brings the SRAM nearest
# that median.
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc mfc_arrival {pin_name} {
  set pin [sta::find_pin $pin_name]
  return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
}

proc mfc_net_arrival {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return [mfc_arrival [[lindex [$net getBTerms] 0] getName]]
  }
  return [mfc_arrival [[$driver getInst] getName]/[[$driver getMTerm] getName]]
}

# MEDIAN FLIP-FLOP
set arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  if {[get_property [get_cells -of_objects $pin] ref_name] eq "fakeram7_64x256"} {
    continue
  }
  lappend arrivals [mfc_arrival $name]
}
set arrivals [lsort -real $arrivals]
set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]

# DELAY CHAIN
set chain {}
set clock_net [[$block findBTerm clk] getNet]
set net $clock_net
while {1} {
  set next ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match delaybuf_* [[$iterm getInst] getName]]} {
      set next [$iterm getInst]
    }
  }
  if {$next eq ""} {
    break
  }
  lappend chain $next
  set net [[$next findITerm Y] getNet]
}

set branch_pins {}
set pending [list $net]
while {[llength $pending]} {
  set current [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$current getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      lappend pending [[$inst findITerm Y] getNet]
    } elseif {[string match SDFH* $master]} {
      lappend branch_pins [$inst getName]/CLK
    }
  }
}

set count 0
set step 0.0
set removed_nets {}
if {[llength $chain] >= 2 && [llength $branch_pins]} {
  set branch_arrival 0.0
  foreach pin_name $branch_pins {
    set branch_arrival [expr {$branch_arrival + [mfc_arrival $pin_name]}]
  }
  set branch_arrival [expr {$branch_arrival / [llength $branch_pins]}]
  set chain_start [mfc_arrival [[lindex $chain 0] getName]/A]
  set chain_end [mfc_arrival [[lindex $chain end] getName]/Y]
  set step [expr {($chain_end - $chain_start) / [llength $chain]}]
  set count [expr {min([llength $chain], max(0, round(($branch_arrival - $median) / $step)))}]
  foreach buffer [lrange $chain 0 [expr {$count - 1}]] {
    lappend removed_nets [[[$buffer findITerm Y] getNet] getName]
  }
  utl::info FLW 160 [format "Ungated branch: %d registers at %.1f ps against a median of %.1f ps, %d of %d delay buffers of %.1f ps to remove." \
    [llength $branch_pins] $branch_arrival $median $count [llength $chain] $step]
}

# SRAM BUFFER TAPS
# Nets below the removed buffers arrive one removed delay earlier afterwards.
set taps {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set input [[[[$inst findITerm clk] getNet] getFirstOutput] getInst]
  set input [$input findITerm A]
  set parent [$input getNet]
  set stage [expr {[mfc_arrival [$inst getName]/clk] - [mfc_net_arrival $parent]}]
  set target [expr {$median - $stage}]

  set best ""
  set best_error 0.0
  set net $parent
  while {$net ne "NULL"} {
    if {[$net getName] ni $removed_nets} {
      set arrival [mfc_net_arrival $net]
      if {$net ne $clock_net} {
        set arrival [expr {$arrival - $count * $step}]
      }
      set error [expr {abs($arrival - $target)}]
      if {$best eq "" || $error < $best_error} {
        set best $net
        set best_error $error
        set best_arrival $arrival
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  dict set taps [$inst getName] [list $input $best]
  utl::info FLW 161 [format "%s clock buffer taps %s, about %.1f ps against a median of %.1f ps." \
    [$inst getName] [$best getName] [expr {$best_arrival + $stage}] $median]
}

# EDITS
dict for {name tap} $taps {
  lassign $tap input net
  if {[$input getNet] ne $net} {
    $input disconnect
    $input connect $net
  }
}
foreach buffer [lrange $chain 0 [expr {$count - 1}]] {
  set input_net [[$buffer findITerm A] getNet]
  set output_net [[$buffer findITerm Y] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] ne $buffer} {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output_net
}
