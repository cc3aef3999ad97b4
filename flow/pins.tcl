source [file join [file dirname [info script]] util.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo $::env(MFC_MACRO_HALO)

proc port_names {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]] && [$bterm getSigType] eq "SIGNAL"} {
      lappend names [$bterm getName]
    }
  }
  return $names
}

# INGRESS
# West edge, between the two first-pass macros.
set low [expr {double([[[find_macro u_fp_odd] getBBox] yMax]) / $dbu + $halo}]
set high [expr {double([[[find_macro u_fp_even] getBBox] yMin]) / $dbu - $halo}]
set_io_pin_constraint -pin_names [port_names in_*] -region left:$low-$high

# EGRESS AND SCAN
set_io_pin_constraint -pin_names [concat [port_names out_*] [port_names scan_*]] -region right:*

# CLOCK AND RESET
# South edge, in the gap between the first-pass macro and the second-pass pair.
set low [expr {double([[[find_macro u_fp_odd] getBBox] xMax]) / $dbu + $halo}]
set high [expr {double([[[find_macro u_sp_hi_even] getBBox] xMin]) / $dbu - $halo}]
set_io_pin_constraint -pin_names {clk rst_n} -region bottom:$low-$high
