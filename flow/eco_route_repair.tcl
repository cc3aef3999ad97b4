# Route check and repair after a hold ECO pass that routed only its changed
# nets (MFC_HOLD_ROUTE = changed), one session a step:
#   MFC_REPAIR_STEP = check  reads MFC_REPAIR_RESULT.odb, runs the router's
#     checker over the die and writes MFC_REPAIR_LIST: one line "net NAME" for
#     each changed net in a marker with another net, and one line
#     "keepout NET LAYER XMIN YMIN XMAX YMAX" (DBU) for each held net there.
#   MFC_REPAIR_STEP = route  routes the listed changed nets of MFC_REPAIR_LIST
#     again, with the keep-outs of every list in MFC_REPAIR_KEEPOUTS, and
#     writes MFC_REPAIR_RESULT.odb and the final views again.
# The changed nets are those of MFC_REPAIR_RESULT_changed_nets.txt.
set results $::env(MFC_ECO_RESULTS)
set result $::env(MFC_REPAIR_RESULT)
set step $::env(MFC_REPAIR_STEP)
if {$step ne "check" && $step ne "route"} {
  utl::error FLW 256 "MFC_REPAIR_STEP is $step, not check or route."
}

read_db $result.odb
set block [ord::get_db_block]
source flow/eco_route.tcl
source flow/eco_hold_sites.tcl

proc read_names {path} {
  set handle [open $path]
  set names [split [string trim [read $handle]] "\n"]
  close $handle
  return $names
}

set changed [dict create]
foreach name [read_names ${result}_changed_nets.txt] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 257 "Changed net $name is not in $result.odb."
  }
  dict set changed $name $net
}

if {$step eq "check"} {
  set pairs [hold_drc_pairs $changed $::env(MFC_REPAIR_LIST).rpt]
  set nets {}
  foreach pair $pairs {
    foreach name [lindex $pair 1] {
      if {[lsearch -exact $nets $name] < 0} {
        lappend nets $name
      }
    }
  }
  set keepouts [hold_pair_keepouts $changed $pairs]
  set handle [open $::env(MFC_REPAIR_LIST) w]
  foreach name $nets {
    puts $handle "net $name"
  }
  foreach keepout $keepouts {
    puts $handle "keepout [join $keepout { }]"
  }
  close $handle
  utl::info FLW 250 "Route check of [file tail $result]: [llength $pairs] markers between a changed net and another net, [llength $nets] changed nets to route again."
  exit
}

# ROUTE
set nets {}
foreach line [read_names $::env(MFC_REPAIR_LIST)] {
  set fields [regexp -all -inline {\S+} $line]
  if {[lindex $fields 0] eq "net"} {
    lappend nets [dict get $changed [lindex $fields 1]]
  }
}
set keepouts [dict create]
foreach list $::env(MFC_REPAIR_KEEPOUTS) {
  foreach line [read_names $list] {
    set fields [regexp -all -inline {\S+} $line]
    if {[lindex $fields 0] eq "keepout"} {
      if {[llength $fields] != 7} {
        utl::error FLW 258 "Keep-out line of $list not understood: $line"
      }
      dict lappend keepouts [lindex $fields 1] [lrange $fields 2 end]
    } elseif {[lindex $fields 0] ne "net"} {
      utl::error FLW 258 "Line of $list not understood: $line"
    }
  }
}
if {![llength $nets]} {
  utl::error FLW 259 "$::env(MFC_REPAIR_LIST) lists no net to route."
}
remove_fillers
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
eco_route_nets $nets $results $keepouts

# FILL, as in flow/eco_hold.tcl.
set fill_cells {}
foreach vt {L R SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
global_connect
check_placement

write_db $result.odb.new
source flow/final_views.tcl
file rename -force $result.odb.new $result.odb
