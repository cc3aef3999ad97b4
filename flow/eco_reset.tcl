# RESET ECO OF THE RESULT REGISTER
# eco/reset_hold.patch gates the egress result register with the enable of
# out_valid, load & rst_n & !reset_active, so that out_data holds the last
# result shown through a reset (interface specification, section Flow
# control). In the routed block that enable is the output of the gate that
# drives the data input of out_valid, the synthesis of
# load & rst_n & !reset_active, which reads the result clock gate's present
# enable, load. That gate sits by out_valid, and its rst_n input comes
# through the hold buffers of the out_valid path. Carried to the clock gate,
# whose clock arrives early, its output missed the gate's setup at SS by 81
# ps in a trial on release 1.0's routed database with the rst_n port's 500 ps
# budget, and a copy of the gate by the clock gate still missed by 6.5 ps
# (runs/35_reset_eco.rst). So the ECO places a copy of the gate, with the
# same input nets but rst_n, next to the clock gate, and feeds its rst_n
# input from a new buffer on the output of the port's first cell, ahead of
# those hold buffers, whose delay the clock gate's early clock cannot
# afford; its hold is checked below. The copy's other inputs come as
# before, the clock gate's present enable directly and any other through a
# new buffer by its driver. The clock gate's enable pin moves to the copy's
# output. No cell is removed or moved; the nets whose pins change are routed
# again, every other net held as fixed wiring.
set results $::env(MFC_ECO_RESULTS)
source flow/eco_util.tcl

# LIBRARIES
source flow/libraries.tcl
define_corners ss ff
mfc_read_libraries SS ss
mfc_read_libraries FF ff

# DESIGN AND CONSTRAINTS
# Scan enable is left free, as in the flow's sessions.
read_db $::env(MFC_ECO_START)
set db [ord::get_db]
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc constraints/mfc_func.sdc
set_propagated_clock [all_clocks]
read_spef -corner ss $::env(MFC_ECO_SPEF)
read_spef -corner ff $::env(MFC_ECO_SPEF)

proc enable_slacks {gate} {
  set pin [eco_sta_pin [$gate findITerm ENA]]
  set slacks {}
  foreach {delay corner} {max ss min ff} {
    set paths [find_timing_paths -path_delay $delay -corner $corner -to $pin -group_path_count 1 -endpoint_path_count 1]
    lappend slacks [expr {[llength $paths] ? [[lindex $paths 0] slack] * 1e12 : "none"}]
  }
  return $slacks
}

set gate [eco_find_inst u_egress.u_result_gate.u_icg]
set enable [$gate findITerm ENA]
set old_net [$enable getNet]
lassign [enable_slacks $gate] setup_before hold_before
utl::info FLW 260 [format "Before the ECO: block setup %.1f ps at SS, hold %.1f ps at FF; gate enable %s, setup %.1f ps, hold %.1f ps." \
  [eco_worst max ss] [eco_worst min ff] [$old_net getName] $setup_before $hold_before]

# THE ENABLE OF OUT_VALID
# From the data input of out_valid back through buffers (repair and hold
# buffers) to the logic gate that computes it.
set valid_register [eco_find_inst {u_egress.out_valid$_DFF_P_}]
set net [[$valid_register findITerm D] getNet]
set steps 0
while 1 {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    utl::error FLW 261 "Net [$net getName] on the path to out_valid has no driving cell."
  }
  set master [[$driver getInst] getMaster]
  if {![regexp {^(BUF|HB)} [$master getName]]} {
    break
  }
  set net [[[$driver getInst] findITerm A] getNet]
  if {[incr steps] > 20} {
    utl::error FLW 262 "More than 20 buffers before out_valid."
  }
}
set show_gate [$driver getInst]
set show_net $net

# The gate must read the clock gate's present enable, since the new enable is
# that one with the reset terms; the sign-off command's rtl check compares
# the result with the changed RTL.
set reads_load 0
set inputs {}
foreach iterm [$show_gate getITerms] {
  if {[$iterm isInputSignal]} {
    set input_net [$iterm getNet]
    lappend inputs "[[$iterm getMTerm] getName]=[$input_net getName]"
    if {$input_net eq $old_net} {
      set reads_load 1
    }
  }
}
utl::info FLW 263 "Enable of out_valid: net [$show_net getName] from [$show_gate getName] ([[$show_gate getMaster] getName], $inputs), $steps buffers before out_valid."
if {!$reads_load} {
  utl::error FLW 264 "[$show_gate getName] does not read the clock gate's enable [$old_net getName]."
}

# ROOM
# Fillers make room for the new cells and are placed again after the route.
remove_fillers

# THE PORT'S FIRST CELL
proc reset_port_of {net} {
  for {set steps 0} {$steps < 20} {incr steps} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}
set port_net [[$block findBTerm rst_n] getNet]
set port_loads [$port_net getITerms]
if {[llength $port_loads] != 1} {
  utl::error FLW 269 "The rst_n port drives [llength $port_loads] pins, one expected."
}
set first [[lindex $port_loads 0] getInst]
set first_net ""
foreach iterm [$first getITerms] {
  if {[$iterm isOutputSignal]} {
    set first_net [$iterm getNet]
  }
}
utl::info FLW 270 "First cell of rst_n: [$first getName] ([[$first getMaster] getName]), output net [$first_net getName]."

# THE CHANGE
# The copy is the same function in the low-threshold flavour, since the
# enable path is the one that the change makes longer.
set master_name [[$show_gate getMaster] getName]
regsub {_ASAP7_75t_(R|L|SL)$} $master_name {_ASAP7_75t_L} copy_name
set copy_master [$db findMaster $copy_name]
if {$copy_master eq "NULL"} {
  utl::error FLW 268 "No master $copy_name for the copy of [$show_gate getName]."
}
set copy [odb::dbInst_create $block $copy_master eco_reset_enable]
set copy_net [odb::dbNet_create $block eco_reset_enable_net]
set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_L] eco_reset_rst_n]
set buffer_net [odb::dbNet_create $block eco_reset_rst_n_net]
[$buffer findITerm A] connect $first_net
[$buffer findITerm Y] connect $buffer_net
set changed_nets [list $first_net $buffer_net]
# An input net other than rst_n and the clock gate's present enable, which
# reached the gate already, is driven by a gate by out_valid, whose weak
# output would carry the wire to the clock gate over the slew limit (an
# INVx1 gave 430 ps against 320 at SS on a first try, R35). Each such input
# takes a new buffer placed by that driver.
set input_buffers {}
set rst_n_inputs 0
foreach iterm [$show_gate getITerms] {
  set name [[$iterm getMTerm] getName]
  if {[$iterm isInputSignal]} {
    set net [$iterm getNet]
    if {[reset_port_of $net] eq "rst_n"} {
      [$copy findITerm $name] connect $buffer_net
      incr rst_n_inputs
    } elseif {$net eq $old_net} {
      [$copy findITerm $name] connect $net
      lappend changed_nets $net
    } else {
      set input_buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_L] eco_reset_in_$name]
      set input_net [odb::dbNet_create $block eco_reset_in_${name}_net]
      [$input_buffer findITerm A] connect $net
      [$input_buffer findITerm Y] connect $input_net
      [$copy findITerm $name] connect $input_net
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      if {$driver eq ""} {
        utl::error FLW 272 "Net [$net getName] has no driving cell."
      }
      lappend input_buffers [list $input_buffer $driver]
      lappend changed_nets $net $input_net
    }
  } elseif {[$iterm isOutputSignal]} {
    [$copy findITerm $name] connect $copy_net
  }
}
if {$rst_n_inputs != 1} {
  utl::error FLW 271 "[$show_gate getName] has $rst_n_inputs inputs from rst_n, one expected."
}
$enable disconnect
$enable connect $copy_net
lappend changed_nets $copy_net
utl::info FLW 265 "[$gate getName]/ENA moved from [$old_net getName] to [$copy_net getName], driven by [$copy getName] ([$copy_master getName]); its rst_n input from [$buffer getName] on [$first_net getName]."

# PLACEMENT
# The copy goes to the nearest free site by the clock gate, the buffer to
# the nearest by the port's first cell. Only the new cells move in
# legalization.
set new_insts [list $copy $buffer]
foreach item $input_buffers {
  lappend new_insts [lindex $item 0]
}
set kept_insts {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_insts $inst] < 0} {
    lappend kept_insts $inst
  }
}
lassign [eco_centroid [list $gate]] target_x target_y
eco_place_clear $copy $target_x $target_y
lassign [eco_centroid [list $first]] target_x target_y
eco_place_clear $buffer $target_x $target_y
foreach item $input_buffers {
  lassign $item input_buffer driver
  lassign [eco_centroid [list $driver]] target_x target_y
  eco_place_clear $input_buffer $target_x $target_y
}
set statuses [eco_lock $kept_insts]
detailed_placement
eco_unlock $kept_insts $statuses
eco_check_unmoved $kept_insts
global_connect

# Placement parasitics time the new connection.
if {![info exists ::env(PLATFORM_DIR)]} {
  set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
}
source flow/parasitics.tcl
estimate_parasitics -placement
lassign [enable_slacks $gate] setup_estimate hold_estimate
utl::info FLW 266 [format "Estimated after the change: gate enable setup %.1f ps at SS, hold %.1f ps at FF." \
  $setup_estimate $hold_estimate]

set handle [open $results/eco_endpoints.txt w]
puts $handle "[$gate getName]/ENA"
close $handle
set handle [open $results/eco_changed_nets.txt w]
foreach net $changed_nets {
  puts $handle [$net getName]
}
close $handle
utl::info FLW 267 "[llength $new_insts] cells added, 0 removed, [llength $changed_nets] nets changed."

# ROUTING
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
source flow/eco_route.tcl
eco_route_nets $changed_nets $results

# FILL
# As in the flow, the fillers follow the detailed route.
filler_placement [eco_fill_cells]
global_connect
check_placement

# RESULT
# The extraction after this stage gives the figures.
set ::env(MFC_ECO_RESULTS) $results
source flow/final_views.tcl
exit
