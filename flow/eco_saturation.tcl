set results $::env(MFC_ECO_RESULTS)
source flow/eco_util.tcl

# LIBRARIES
source flow/libraries.tcl
define_corners ss ff
mfc_read_libraries SS ss
mfc_read_libraries FF ff

# DESIGN AND CONSTRAINTS
# Scan enable is left free, so that the new scan connections are timed too.
read_db $::env(MFC_ECO_START)
set db [ord::get_db]
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc constraints/mfc_func.sdc
set_propagated_clock [all_clocks]
read_spef -corner ss $::env(MFC_ECO_SPEF)
read_spef -corner ff $::env(MFC_ECO_SPEF)
set setup_before [eco_worst max ss]
set hold_before [eco_worst min ff]
utl::info FLW 210 [format "Before the ECO: setup %.1f ps at SS, hold %.1f ps at FF." $setup_before $hold_before]

# ROOM
# Fillers make room for the new cells and are placed again after the route.
remove_fillers
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# THE CHANGE
# eco_register, eco_fan_in, eco_fan_out, eco_leaves and eco_ports, from the
# synthesis of the changed RTL.
source $::env(MFC_ECO_CONE)
set old_insts [$block getInsts]
set changed_nets {}
set new_insts {}
set net_map [dict create]

# Leaves of the fan-in are register outputs and named nets of the routed block.
foreach leaf $eco_leaves {
  lassign $leaf name kind source pin
  if {$kind eq "register"} {
    set inst [eco_find_inst $source]
    set net [[$inst findITerm $pin] getNet]
  } else {
    set net [eco_find_net $source]
  }
  dict set net_map $name $net
}

# The register is a scan flip-flop of the result registers' kind, named as in
# the synthesis, so that it keeps its name against the RTL.
lassign $eco_register register_name register_master register_pins
set neighbour_name u_egress.result_end\$_DFF_P_
set neighbour [eco_find_inst $neighbour_name]
set register [odb::dbInst_create $block [$neighbour getMaster] $register_name]
lappend new_insts $register

# Cells of the cone get new names, and so do the nets that Yosys numbered.
# Named nets keep their names.
proc eco_net {name} {
  global net_map block changed_nets
  if {![dict exists $net_map $name]} {
    if {[regexp {^_([0-9]+)_$} $name -> number]} {
      set new_name eco_sat_net_$number
    } else {
      set new_name $name
    }
    dict set net_map $name [odb::dbNet_create $block $new_name]
  }
  set net [dict get $net_map $name]
  if {[lsearch -exact $changed_nets $net] < 0} {
    lappend changed_nets $net
  }
  return $net
}

foreach cell [concat $eco_fan_in $eco_fan_out] {
  lassign $cell name master pins
  if {$name eq [lindex $eco_fan_out end 0] && [lindex $pins end] eq [lindex $eco_ports 0]} {
    set inst_name output_[string map {[ _ ] {}} [lindex $eco_ports 0]]
  } else {
    set inst_name eco_sat_[string trim $name _]
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] $inst_name]
  lappend new_insts $inst
  foreach {pin net_name} $pins {
    if {[lsearch -exact $eco_ports $net_name] >= 0} {
      continue
    }
    [$inst findITerm $pin] connect [eco_net $net_name]
  }
}

# The register's data and output.
foreach {pin net_name} $register_pins {
  if {$pin in {D QN}} {
    [$register findITerm $pin] connect [eco_net $net_name]
  }
}

# CLOCK AND SCAN ENABLE
# The register joins the leaf net of the result clock gate, and the scan
# enable net, of its nearest result register.
set result_registers {}
foreach inst $old_insts {
  if {[string match {u_egress.result_*} [$inst getName]] && [$inst findITerm SI] ne "NULL"} {
    lappend result_registers $inst
  }
}
lassign [eco_centroid $result_registers] target_x target_y
set nearest [eco_nearest $result_registers $target_x $target_y]
foreach pin {CLK SE} {
  set net [[$nearest findITerm $pin] getNet]
  [$register findITerm $pin] connect $net
  lappend changed_nets $net
}
utl::info FLW 211 "Clock and scan enable of [$nearest getName]: [[[$register findITerm CLK] getNet] getName]."

# OUTPUT PORT
# The port loses its tie cell and gets a port buffer by its pin.
set port [$block findBTerm [lindex $eco_ports 0]]
set port_net [$port getNet]
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] ne [[[lindex $new_insts end] getMaster] getName]} {
    utl::info FLW 212 "Removed [$inst getName] ([[$inst getMaster] getName]) from [$port_net getName]."
    set tie_location [$inst getLocation]
    odb::dbInst_destroy $inst
  }
}
set port_buffer [lindex $new_insts end]
[$port_buffer findITerm Y] connect $port_net
lappend changed_nets $port_net

# SCAN CHAIN
# The register joins the chain of 871 flip-flops with a member nearest to
# it, after that member, so that the chains stay within one of each other.
set chains [eco_scan_chains]
set candidates {}
foreach chain $chains {
  if {[llength $chain] == [eco_shortest_chain $chains]} {
    lappend candidates {*}$chain
  }
}
set before [eco_nearest $candidates $target_x $target_y]
set after [eco_chain_successor $chains $before]
set scan_net [[$after findITerm SI] getNet]
[$after findITerm SI] disconnect
[$register findITerm SI] connect $scan_net
[$after findITerm SI] connect [[$register findITerm QN] getNet]
lappend changed_nets $scan_net
utl::info FLW 213 [format "Scan: after %s, before %s, chain of %d." [$before getName] [$after getName] \
  [llength [eco_chain_of $chains $before]]]

# PLACEMENT
# Cells go where their pins pull them, the register among the result
# registers and the port buffer where the tie cell was. Only the cells
# without M2 shapes move in legalization.
set kept_insts {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_insts $inst] < 0} {
    lappend kept_insts $inst
  }
}
eco_place_clear $register $target_x $target_y
$port_buffer setLocation {*}$tie_location
foreach inst $new_insts {
  $inst setPlacementStatus PLACED
}
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $new_insts {
    if {$inst ne $register && $inst ne $port_buffer} {
      eco_move_to_pins $inst
    }
  }
}
lappend kept_insts $register
set statuses [eco_lock $kept_insts]
detailed_placement
eco_unlock $kept_insts $statuses
eco_check_unmoved $kept_insts
global_connect

# HOLD
# Placement parasitics time the new connections. An endpoint under the target
# with a margin for routing gets buffers next to its pin, as in the hold ECO.
if {![info exists ::env(PLATFORM_DIR)]} {
  set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
}
source flow/parasitics.tcl
estimate_parasitics -placement
set hold_target 15.0
set hold_margin 10.0
set hold_ends {}
foreach iterm [list [$register findITerm D] [$register findITerm SI] [$after findITerm SI]] {
  set pin [eco_sta_pin $iterm]
  set slack [get_property $pin slack_min]
  utl::info FLW 214 [format "Estimated hold at FF of %s: %.1f ps." [get_full_name $pin] $slack]
  if {$slack < $hold_target + $hold_margin} {
    lappend hold_ends [list $iterm $slack]
  }
}
set hold_buffers [eco_hold_buffers $hold_ends [expr {$hold_target + $hold_margin}]]
foreach inst $hold_buffers {
  lappend new_insts $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [lsearch -exact $changed_nets $net] < 0} {
      lappend changed_nets $net
    }
  }
}
if {[llength $hold_buffers]} {
  set statuses [eco_lock $kept_insts]
  detailed_placement
  eco_unlock $kept_insts $statuses
  eco_check_unmoved $kept_insts
  global_connect
}

set handle [open $results/eco_endpoints.txt w]
foreach iterm [list [$register findITerm D] [$register findITerm SI] [$after findITerm SI]] {
  puts $handle "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
close $handle

# The loads of the leaf nets changed too.
dict for {name net} $net_map {
  if {[lsearch -exact $changed_nets $net] < 0} {
    lappend changed_nets $net
  }
}
utl::info FLW 215 [format "%d cells added, 1 removed, %d nets changed." [llength $new_insts] [llength $changed_nets]]
set handle [open $results/eco_changed_nets.txt w]
foreach net $changed_nets {
  puts $handle [$net getName]
}
close $handle

# ROUTING
source flow/eco_route.tcl
eco_route_nets $changed_nets $results

# FILL
# As in the flow, the fillers follow the detailed route, so that they take no
# pin access from the cells beside them.
filler_placement [eco_fill_cells]
global_connect
check_placement

# RESULT
# The extraction after this stage gives the figures.
set ::env(MFC_ECO_RESULTS) $results
source flow/final_views.tcl
exit
