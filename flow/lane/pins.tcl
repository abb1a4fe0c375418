# Everything but the receive words sits at the north-east corner, which
# faces the central channel in all four placements because the top mirrors
# its north row. The east macro fills the middle of the east edge, so the
# east pins stay in the band between it and the channel edge, and the
# south-east lane presents none to the keep-out.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr { double([$die xMax]) / $dbu }]
set height [expr { double([$die yMax]) / $dbu }]

proc port_names { patterns } {
  set names {}
  foreach pattern $patterns {
    set ports [get_ports $pattern]
    if { [llength $ports] == 0 } {
      utl::error FLW 921 "no port matches $pattern"
    }
    foreach port $ports {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

# macro extent in y, the same at both ends
set macro_bottom $height
set macro_top 0.0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    set macro_bottom [expr { min($macro_bottom, double([$box yMin]) / $dbu) }]
    set macro_top [expr { max($macro_top, double([$box yMax]) / $dbu) }]
  }
}

# receive, in the band under the west macro
set receive [port_names {rx_data[*] rx_valid}]
set_io_pin_constraint -pin_names $receive -region left:1.08-[expr { $macro_bottom - 1.08 }]

# The outgoing block bus leaves on the east edge, so that the east lanes'
# buses run straight into the deskew column. One M4 track a pin.
set east [port_names {eb_block[*] eb_valid eb_read eb_drop_request eb_insert_request}]
set east_bottom [expr { $macro_top + 1.08 }]
set tracks [expr { int(($height - 1.08 - $east_bottom) / 0.048) }]
if { [llength $east] > $tracks } {
  utl::error FLW 923 "east band holds $tracks pins, [llength $east] needed"
}
set_io_pin_constraint -pin_names $east -region right:$east_bottom-[expr { $height - 1.08 }]

# Channel edge, from the east corner at four M5 tracks a pin. At two
# tracks the transmit bus left the router no room for its vias to M4, and
# the placer packs a region's pins at the least distance it is given, so
# these pins are placed here in the order of their loads' mean x.
set others [port_names {tx_block[*] tx_block_valid tx_request eb_adjust[*] eb_adjust_seq[*] tx_data[*] tx_ready core_clk rst_n lane_seed[*] eb_high_mark[*] eb_low_mark[*] lane_enable tx_pattern[*] block_lock eb_level[*] eb_low eb_overflow eb_underflow eb_adjust_count[*] header_errors[*] scan_en scan_in[*] scan_out[*]}]
set pitch [expr { 4 * 0.048 }]
set span [expr { [llength $others] * $pitch }]
if { $span > $width - 2.16 } {
  utl::error FLW 922 "channel edge needs $span um, lane is $width um wide"
}

set order {}
foreach name $others {
  set net [[$block findBTerm $name] getNet]
  set sum 0.0
  set count 0
  if { $net != "NULL" } {
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      set sum [expr { $sum + double($x) / $dbu }]
      incr count
    }
  }
  set mean [expr { $count > 0 ? $sum / $count : $width / 2 }]
  lappend order [list $name $mean]
}

# slot centres on M5 tracks, the last one track in from the corner margin
set track [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
set track_origin [expr { double([lindex [$track getGridPatternX 0] 0]) / $dbu }]
set track_step [expr { double([lindex [$track getGridPatternX 0] 2]) / $dbu }]
set east_slot [expr { $track_origin + floor(($width - 1.08 - $track_origin) / $track_step) * $track_step }]
set slot [expr { $east_slot - ([llength $others] - 1) * $pitch }]
foreach entry [lsort -real -index 1 $order] {
  place_pin -pin_name [lindex $entry 0] -layer M5 -location [list $slot $height] \
    -pin_size {0.024 0.084} -force_to_die_boundary
  set slot [expr { $slot + $pitch }]
}
