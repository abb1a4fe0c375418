set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr { double([$die xMax]) / $dbu }]
set die_height [expr { double([$die yMax]) / $dbu }]
set core_x [expr { double([$core xMin]) / $dbu }]
set core_y [expr { double([$core yMin]) / $dbu }]
set channel 8.0

# keep-out over the transmit PLL's inductor: a fifth of the width by a third of the height, south-east
set keepout_x [expr { 0.8 * $die_width }]
set keepout_y [expr { $die_height / 3 }]
set keepout [list [expr { round($keepout_x * $dbu) }] 0 [$die xMax] [expr { round($keepout_y * $dbu) }]]
odb::dbBlockage_create $block {*}$keepout
foreach layer [$tech getLayers] {
  if { [$layer getType] == "ROUTING" } {
    odb::dbObstruction_create $block $layer {*}$keepout
  }
}

# Rows stop at the keep-out, and no row comes within 0.54 um (two rows) of
# it. In top route 5 the router left an M5 spacing marker against the
# keep-out's obstruction on a net of a cell 0.09 um above it.
set clear [expr { round(0.54 * $dbu) }]
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMin] >= [lindex $keepout 3] + $clear || [$box xMax] <= [lindex $keepout 0] - $clear } {
    continue
  }
  set site [$row getSite]
  set sites [expr { ([lindex $keepout 0] - $clear - [$box xMin]) / [$site getWidth] }]
  set name [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  if { $sites > 0 } {
    odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
  }
}

# Lanes in a 2 by 2 array at the west of the core, lanes 0 and 1 in the
# north row. The north row is mirrored about x so that both rows put their
# top-facing corner on the central channel.
set lane [$db findMaster lane]
set lane_width [expr { double([$lane getWidth]) / $dbu }]
set lane_height [expr { double([$lane getHeight]) / $dbu }]
set west_x $core_x
set east_x [expr { $core_x + $lane_width + $channel }]
set south_y $core_y
set north_y [expr { $core_y + $lane_height + $channel }]
set array {
  u_lane0 west north MX
  u_lane1 east north MX
  u_lane2 west south R0
  u_lane3 east south R0
}
foreach {name column row orient} $array {
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    utl::error FLW 953 "no instance $name"
  }
  place_macro -macro_name $name -location [list [set ${column}_x] [set ${row}_y]] -orientation $orient
  $inst setPlacementStatus FIRM
}

# Deskew macros in two rows of four in the column north of the keep-out,
# pins facing west toward the lanes, with the release logic in the gap
# between the rows. The north lanes' pairs take the north row. The east
# lanes' pairs take the west columns, nearest their bus pins, and the west
# lanes' buses cross over them to the east columns.
set macro [$db findMaster fakeregfile_64x64]
set macro_width [expr { double([$macro getWidth]) / $dbu }]
set macro_height [expr { double([$macro getHeight]) / $dbu }]
set core_east [expr { double([$core xMax]) / $dbu }]
set core_north [expr { double([$core yMax]) / $dbu }]
set gap_x [expr { ($core_east - $keepout_x - 4 * $macro_width) / 3 }]
set gap_y 8.64
if { $gap_x < 2.16 } {
  utl::error FLW 955 [format "deskew column leaves %.2f um between macros" $gap_x]
}
set cluster_y [expr { $keepout_y + ($core_north - $keepout_y - 2 * $macro_height - $gap_y) / 2 }]
set positions {
  u_ram_lo1 0 1  u_ram_hi1 1 1  u_ram_lo0 2 1  u_ram_hi0 3 1
  u_ram_lo3 0 0  u_ram_hi3 1 0  u_ram_lo2 2 0  u_ram_hi2 3 0
}
foreach {name column row} $positions {
  set found {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] == "fakeregfile_64x64" && [string match *$name/* [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 954 "[llength $found] macros match $name"
  }
  set x [expr { $keepout_x + $column * ($macro_width + $gap_x) }]
  set y [expr { $cluster_y + $row * ($macro_height + $gap_y) }]
  place_macro -macro_name [[lindex $found 0] getName] -location [list $x $y] -orientation R0
  [lindex $found 0] setPlacementStatus FIRM
}
