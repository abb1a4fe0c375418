# The die is set by the lane array and the keep-out: a 2 by 2 array of
# lanes with 8 um channels ends one channel west of the keep-out, which
# takes the east fifth of a 2:1 outline. The top's utilization follows.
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
set north_band 4.32

set die_width [expr { ($margin + 2 * $lane_width + 2 * $channel) / 0.8 }]
set die_width [expr { max($die_width, 2 * (2 * $lane_height + $channel + $margin + $north_band)) }]
set die_width [expr { ceil($die_width / 4.32) * 4.32 }]
set die_height [expr { $die_width / 2 }]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr { $die_width - $margin }] [expr { $die_height - $margin }]]

# the top's own cells against its rows: outside lanes, macros and keep-out
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}
set core_area [expr { ($die_width - 2 * $margin) * ($die_height - 2 * $margin) }]
set keepout_area [expr { 0.2 * $die_width * $die_height / 3 }]
set row_area [expr { $core_area - $keepout_area - $macro_area }]
utl::info FLW 952 [format "die %.3f x %.3f um, top cells %.0f um2 in about %.0f um2 of rows (%.0f%%)" \
  $die_width $die_height $cell_area $row_area [expr { 100 * $cell_area / $row_area }]]
