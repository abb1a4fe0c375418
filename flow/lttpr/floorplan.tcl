# The die is set by the lane array and the keep-out. A 2 by 2 array of
# lanes with an 8 um channel between columns ends 4 um west of the
# keep-out, which takes the east fifth of a 2:1 outline, and the height
# holds the array, a north band and the margins. The gap to the keep-out
# holds only the rows beside lane 3, since the channel rule binds between
# partitions alone.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lane [$db findMaster lane]
if { $lane == "NULL" } {
  utl::error FLW 951 "no lane abstract loaded"
}
set lane_width [expr { double([$lane getWidth]) / $dbu }]
set lane_height [expr { double([$lane getHeight]) / $dbu }]
set margin 1.08
set channel 8.0
set keepout_gap 4.0
set north_band 4.32

# The width is kept on 0.54 um, so that the height is a whole number of
# rows.
set by_width [expr { ($margin + 2 * $lane_width + $channel + $keepout_gap) / 0.8 }]
set by_height [expr { 2 * (2 * $margin + 2 * $lane_height + $channel + $north_band) }]
set die_width [expr { ceil(max($by_width, $by_height) / 0.54 - 0.001) * 0.54 }]
set die_height [expr { $die_width / 2 }]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr { $die_width - $margin }] [expr { $die_height - $margin }]]

# The top's own cells, each flop counted as its scan twin, are measured
# against its rows outside lanes and macros with their halos and the
# keep-out.
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)
set cell_area 0.0
set blocked_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [regexp {^DFFHQNx([0-9])_ASAP7_75t_(.+)$} [$master getName] -> drive vt] } {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set width [expr { double([$master getWidth]) / $dbu }]
  set height [expr { double([$master getHeight]) / $dbu }]
  if { [$master isBlock] } {
    set blocked_area [expr { $blocked_area + ($width + 2 * $halo_x) * ($height + 2 * $halo_y) }]
  } else {
    set cell_area [expr { $cell_area + $width * $height }]
  }
}
set core_area [expr { ($die_width - 2 * $margin) * ($die_height - 2 * $margin) }]
set keepout_area [expr { (0.2 * $die_width - $margin) * ($die_height / 3 - $margin) }]
set row_area [expr { $core_area - $keepout_area - $blocked_area }]
utl::info FLW 952 [format "die %.3f x %.3f um (array bound %.1f, height bound %.1f), top cells %.0f um2 in about %.0f um2 of rows (%.0f%%)" \
  $die_width $die_height $by_width $by_height $cell_area $row_area [expr { 100 * $cell_area / $row_area }]]
