# synthesized cell area, with each flop counted as its scan twin
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    lappend macros $master
    continue
  }
  if { [regexp {^DFFHQNx([0-9])_ASAP7_75t_(.+)$} [$master getName] -> drive vt] } {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set cell_area [expr { $cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
}
if { [llength $macros] != 2 } {
  utl::error FLW 901 "lane floorplan expects two macros, found [llength $macros]"
}

# The height holds the two macros stacked, 1.08 um apart, with 16 rows of
# logic above and below them for the receive path. Dimensions are kept on
# 1.728 um in x and 2.16 um in y so that mirrored copies stay on the top's
# tracks and rails.
set row 0.27
set margin 1.08
set band [expr { 16 * $row }]
set macro_width [expr { double([[lindex $macros 0] getWidth]) / $dbu }]
set macro_height [expr { double([[lindex $macros 0] getHeight]) / $dbu }]
set stack [expr { 2 * $macro_height + 1.08 }]
set core_height [expr { $stack + 2 * $band }]
set die_height [expr { ceil(($core_height + 2 * $margin) / 2.16) * 2.16 }]
set core_height [expr { $die_height - 2 * $margin }]

# rows at 54% utilization, beside the macro column and its halo
set utilization 0.54
set halo $::env(MACRO_ROWS_HALO_X)
set row_area [expr { $cell_area / $utilization }]
set column_area [expr { ($macro_width + $halo) * ($stack + 2 * $halo) }]
set core_width [expr { ($row_area + $column_area) / $core_height }]
set die_width [expr { ceil(($core_width + 2 * $margin) / 1.728) * 1.728 }]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr { $die_width - $margin }] [expr { $die_height - $margin }]]
utl::info FLW 902 [format "lane cells %.1f um2, die %.3f x %.3f um" $cell_area $die_width $die_height]
