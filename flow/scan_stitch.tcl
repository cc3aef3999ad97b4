set block [ord::get_db_block]
set chain_count 8

# SCAN FLIP-FLOPS
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flops [lsort -integer -index 2 $flops]
set flop_count [llength $flops]

# CHAINS
# The flip-flops are cut into eight horizontal bands of equal count, one a
# chain, and each band into six strips. A chain runs west along its top
# strip, east along the next and so on, so that it starts and ends at the
# east edge, where the scan ports are. Strips of a few micrometres keep the
# vertical hops between neighbours short.
set strip_count 6
set first 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set last [expr {($chain + 1) * $flop_count / $chain_count}]
  set band [lreverse [lrange $flops $first [expr {$last - 1}]]]
  set order {}
  for {set strip 0} {$strip < $strip_count} {incr strip} {
    set strip_first [expr {$strip * [llength $band] / $strip_count}]
    set strip_last [expr {($strip + 1) * [llength $band] / $strip_count - 1}]
    set direction [expr {$strip % 2 ? "-increasing" : "-decreasing"}]
    lappend order {*}[lsort -integer $direction -index 1 [lrange $band $strip_first $strip_last]]
  }

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  foreach entry $order {
    set inst [lindex $entry 0]
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # The RTL ties the scan outputs low. The tie cell goes once nothing else
  # uses its net.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    set loads 0
    foreach iterm [$tied getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$tied getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tied
    }
  }

  utl::info FLW 140 "Scan chain $chain has [llength $order] flip-flops."
  set first $last
}
