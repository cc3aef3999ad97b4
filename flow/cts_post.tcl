set block [ord::get_db_block]

# SRAM CLOCK PINS
# Each SRAM clock pin joins the leaf net of its own clock's tree whose buffer
# is nearest to the pin.
global sram_clock_nets
dict for {inst_name net_name} $sram_clock_nets {
  set inst [$block findInst $inst_name]
  set clock_pin [$inst findITerm clk]
  lassign [$clock_pin getAvgXY] found pin_x pin_y

  set leaves {}
  set pending [list [$block findNet $net_name]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set buffers 0
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {[$iterm isInputSignal] && [[$load getMaster] isBlock] == 0 && [string match BUF* [[$load getMaster] getName]]} {
        foreach output [$load getITerms] {
          if {[$output isOutputSignal]} {
            lappend pending [$output getNet]
            incr buffers
          }
        }
      }
    }
    if {$buffers == 0} {
      lappend leaves $net
    }
  }

  set nearest ""
  set nearest_distance 0
  foreach leaf $leaves {
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [$driver getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    utl::error FLW 150 "No leaf of the tree of $net_name for $inst_name."
  }
  $clock_pin connect $nearest
  utl::info FLW 151 [format "%s clock joins %s, %.1f um from its buffer." $inst_name [$nearest getName] \
    [expr {double($nearest_distance) / [$block getDbUnitsPerMicron]}]]
}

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
