set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# AREA
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $macro_area) * 100.0 / $::env(MFC_UTILIZATION)}]

# OUTLINE
# The height is a multiple of 2.16 um, where the 0.27 um rows meet the
# 0.048 um M4 tracks, so that macros flush with the north and south edges
# have their pins on track. The width steps by 0.432 um, eight sites, which
# also lands on the M3 and M5 grids.
set height_step 2.16
set width_step 0.432
set height [expr {$height_step * round(sqrt($core_area) / $height_step)}]
set width [expr {$width_step * round($core_area / $height / $width_step)}]
set margin $::env(MFC_CORE_MARGIN)

set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]]

utl::info FLW 110 [format "Cells %.1f um2, macros %.1f um2, core %.3f x %.3f um at %.2f%% utilization." \
  $cell_area $macro_area $width $height [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]]
