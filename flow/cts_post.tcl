set block [ord::get_db_block]

# SRAM CLOCK PINS
# Each SRAM gets a buffer of its own beside its clock pin, of the same cell
# as the nearest leaf buffer of its clock's tree and driven from that leaf
# buffer's input net, so the SRAM is clocked at the latency of the leaf
# flip-flops. Leaf nets are those that drive flip-flops, and the walk goes
# through the tree's buffers only, past the dummy loads that drive nothing.
global sram_clock_nets
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($::env(MFC_MACRO_HALO) * $dbu)}]
dict for {inst_name net_name} $sram_clock_nets {
  set inst [$block findInst $inst_name]
  set clock_pin [$inst findITerm clk]
  lassign [$clock_pin getAvgXY] found pin_x pin_y

  set leaves {}
  set pending [list [$block findNet $net_name]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set flops 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set load_name [[$load getMaster] getName]
      if {[string match BUF* $load_name]} {
        foreach pin [$load getITerms] {
          if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
            lappend pending [$pin getNet]
          }
        }
      } elseif {[string match SDFH* $load_name]} {
        incr flops
      }
    }
    if {$flops && [$net getFirstOutput] ne "NULL"} {
      lappend leaves $net
    }
  }

  set nearest ""
  set nearest_distance 0
  foreach leaf $leaves {
    set driver [[$leaf getFirstOutput] getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $driver
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    utl::error FLW 150 "No leaf buffer in the tree of $net_name for $inst_name."
  }

  set parent_net ""
  foreach pin [$nearest getITerms] {
    if {[$pin isInputSignal]} {
      set parent_net [$pin getNet]
    }
  }
  set buffer [odb::dbInst_create $block [$nearest getMaster] ${inst_name}_clock_buffer]
  set sram_clock [odb::dbNet_create $block ${inst_name}_clock]
  $sram_clock setSigType CLOCK
  foreach pin [$buffer getITerms] {
    if {[$pin isInputSignal]} {
      $pin connect $parent_net
    } elseif {[$pin isOutputSignal]} {
      $pin connect $sram_clock
    }
  }
  $clock_pin connect $sram_clock

  # The buffer goes just outside the keep-out, level with the pin, and the
  # legalizer below puts it on a row.
  set box [$inst getBBox]
  set x [expr {2 * $pin_x < [$box xMin] + [$box xMax] ? [$box xMin] - $halo - [[$buffer getMaster] getWidth] : [$box xMax] + $halo}]
  set core [$block getCoreArea]
  set y [expr {min(max($pin_y, [$core yMin] + $halo), [$core yMax] - $halo)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  utl::info FLW 151 [format "%s clock buffer hangs on %s, %.1f um from the leaf buffer %s." \
    $inst_name [$parent_net getName] [expr {double($nearest_distance) / $dbu}] [$nearest getName]]
}
global_connect

source [file join [file dirname [info script]] cts_balance.tcl]

# CONSTRAINTS AFTER THE TREE
# Port delays now refer to the mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(MFC_SDC_FILE)
estimate_parasitics -placement

# REPAIR
repair_design
repair_timing_helper
detailed_placement
check_placement -verbose
