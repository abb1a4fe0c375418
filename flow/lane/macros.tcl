# elastic buffer macros at the two ends of the core, vertically centred
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row 0.27

# The LEF has every pin on the west edge. The low half is mirrored about
# the y axis so that both macros face the logic between them.
set placements {
  u_ram_lo west MY
  u_ram_hi east R0
}
foreach {name end orient} $placements {
  set found {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] && [string match *$name/* [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 903 "[llength $found] macros match $name"
  }
  set inst [lindex $found 0]
  set master [$inst getMaster]
  set width [expr { double([$master getWidth]) / $dbu }]
  set height [expr { double([$master getHeight]) / $dbu }]
  set x [expr { $end == "west" ? double([$core xMin]) / $dbu : double([$core xMax]) / $dbu - $width }]
  set rows [expr { round((double([$core dy]) / $dbu - $height) / 2 / $row) }]
  set y [expr { double([$core yMin]) / $dbu + $rows * $row }]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}
