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

# Channel edge, four M5 tracks a pin, on tracks clear of the supply
# straps and west of the east macro. At two tracks the transmit bus left
# the router no room for its vias to M4. Pins on strap tracks and pins
# over the east band, where the east pins leave on M4 one track apart,
# left the router's markers of lane route 5. The placer packs a region's
# pins at the least distance it is given, so these pins are placed here
# in the order of their loads' mean x.
set others [port_names {tx_block[*] tx_block_valid tx_request eb_adjust[*] eb_adjust_seq[*] tx_data[*] tx_ready core_clk rst_n lane_seed[*] eb_high_mark[*] eb_low_mark[*] lane_enable tx_pattern[*] block_lock eb_level[*] eb_low eb_overflow eb_underflow eb_adjust_count[*] header_errors[*] scan_en scan_in[*] scan_out[*]}]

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

# M5 supply straps, with the pin's half width and the M5 spacing around each
set clearance [expr { 0.012 + 0.072 }]
set straps {}
foreach net {VDD VSS} {
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if { ![$box isVia] && [[$box getTechLayer] getName] == "M5" } {
        lappend straps [list [expr { double([$box xMin]) / $dbu - $clearance }] \
          [expr { double([$box xMax]) / $dbu + $clearance }]]
      }
    }
  }
}
if { [llength $straps] == 0 } {
  utl::error FLW 924 "no M5 supply strap found before pin placement"
}

# free slots on M5 tracks, from the west margin to the east macro's halo
set east_limit $width
foreach inst [$block getInsts] {
  set west_edge [expr { double([[$inst getBBox] xMin]) / $dbu }]
  if { [[$inst getMaster] isBlock] && $west_edge > $width / 2 } {
    set east_limit [expr { min($east_limit, $west_edge) }]
  }
}
set east_limit [expr { $east_limit - 4.32 }]
set track [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
set track_origin [expr { double([lindex [$track getGridPatternX 0] 0]) / $dbu }]
set track_step [expr { double([lindex [$track getGridPatternX 0] 2]) / $dbu }]
set slots {}
set last -1.0
for { set x [expr { $track_origin + ceil((2.16 - $track_origin) / $track_step) * $track_step }] } \
    { $x <= $east_limit } { set x [expr { $x + $track_step }] } {
  if { $x - $last < 4 * $track_step - 0.001 } {
    continue
  }
  set clear 1
  foreach strap $straps {
    if { $x > [lindex $strap 0] && $x < [lindex $strap 1] } {
      set clear 0
      break
    }
  }
  if { $clear } {
    lappend slots $x
    set last $x
  }
}
if { [llength $slots] < [llength $others] } {
  utl::error FLW 922 "channel edge has [llength $slots] free slots west of x = $east_limit um, [llength $others] needed"
}

# The pins take the slots nearest the east end, which faces the deskew
# column, in their loads' order.
set slots [lrange $slots end-[expr { [llength $others] - 1 }] end]
foreach entry [lsort -real -index 1 $order] slot $slots {
  place_pin -pin_name [lindex $entry 0] -layer M5 -location [list $slot $height] \
    -pin_size {0.024 0.084} -force_to_die_boundary
}
utl::info FLW 925 [format "channel edge pins from x = %.3f to %.3f um" [lindex $slots 0] [lindex $slots end]]
