# Everything but the receive words sits at the north-east corner, which
# faces the central channel in all four placements because the top mirrors
# its north row. East pins stay within 15 um of the channel, so that the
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

# lowest macro edge, so that receive pins stay clear of the macro column
set macro_bottom $height
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set macro_bottom [expr { min($macro_bottom, double([[$inst getBBox] yMin]) / $dbu) }]
  }
}

# receive
set receive [port_names {rx_data[*] rx_valid}]
set_io_pin_constraint -pin_names $receive -region left:1.08-[expr { $macro_bottom - 1.08 }]

# transmit and handshakes
set east [port_names {tx_data[*] tx_ready eb_valid eb_read eb_adjust[*] eb_adjust_seq[*] eb_drop_request eb_insert_request tx_request tx_block_valid}]
set_io_pin_constraint -pin_names $east -region right:[expr { $height - 15 }]-[expr { $height - 1.08 }]

# channel edge, filled from the east corner at two M5 tracks a pin
set buses [port_names {eb_block[*] tx_block[*]}]
set others [port_names {core_clk rst_n lane_seed[*] eb_high_mark[*] eb_low_mark[*] lane_enable tx_pattern[*] block_lock eb_level[*] eb_low eb_overflow eb_underflow eb_adjust_count[*] header_errors[*] scan_en scan_in[*] scan_out[*]}]
set span [expr { 1.25 * ([llength $buses] + [llength $others]) * 2 * 0.048 }]
if { $span > $width - 2.16 } {
  utl::error FLW 922 "channel edge needs $span um, lane is $width um wide"
}
set west_end [expr { $width - 1.08 - $span }]
set_io_pin_constraint -pin_names [concat $buses $others] -region top:$west_end-[expr { $width - 1.08 }]
