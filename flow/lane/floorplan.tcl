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

# core area: rows at 54% utilization, plus the two macros at the ends with their halos
set utilization 0.54
set margin 1.08
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)
set macro_width [expr { double([[lindex $macros 0] getWidth]) / $dbu }]
set macro_height [expr { double([[lindex $macros 0] getHeight]) / $dbu }]
set macro_area [expr { 2 * ($macro_width + $halo_x) * ($macro_height + 2 * $halo_y) }]
set core_area [expr { $cell_area / $utilization + $macro_area }]

# The lane is one macro tall plus a band of rows above and below. Its
# height is chosen for the smallest top die: the top is 2:1, the array
# with its two channels must end at four fifths of the top's width, and
# the top's height holds two lanes, a channel, a north band and margins.
# Sizes stay on 1.728 um in x and 2.16 um in y so that mirrored copies
# keep the top's tracks and rails.
set channel 8.0
set north_band 4.32
set best {}
for { set height [expr { ceil(($macro_height + 2 * $halo_y + 2 * $margin + 2.16) / 2.16) * 2.16 }] } \
  { $height < 3 * $macro_height } { set height [expr { $height + 2.16 }] } {
  set core_width [expr { $core_area / ($height - 2 * $margin) }]
  set width [expr { ceil(($core_width + 2 * $margin) / 1.728 - 0.001) * 1.728 }]
  set top_width [expr { max(($margin + 2 * $width + 2 * $channel) / 0.8, \
    2 * (2 * $margin + 2 * $height + $channel + $north_band)) }]
  set top_width [expr { ceil($top_width / 4.32 - 0.001) * 4.32 }]
  if { $best == {} || $top_width < [lindex $best 0] - 0.001 } {
    set best [list $top_width $width $height]
  }
}
lassign $best top_width die_width die_height

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr { $die_width - $margin }] [expr { $die_height - $margin }]]
utl::info FLW 902 [format "lane cells %.1f um2, die %.3f x %.3f um, for a top die %.2f um wide" \
  $cell_area $die_width $die_height $top_width]
