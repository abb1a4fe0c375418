set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr { double([$die xMax]) / $dbu }]
set die_height [expr { double([$die yMax]) / $dbu }]
set keepout_x [expr { 0.8 * $die_width }]
set keepout_y [expr { $die_height / 3 }]

proc port_names { patterns } {
  set names {}
  foreach pattern $patterns {
    set ports [get_ports $pattern]
    if { [llength $ports] == 0 } {
      utl::error FLW 961 "no port matches $pattern"
    }
    foreach port $ports {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

proc lane_span { name } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set box [[$block findInst $name] getBBox]
  return [format "%.3f-%.3f" [expr { double([$box yMin]) / $dbu }] [expr { double([$box yMax]) / $dbu }]]
}

# receive words on the west edge, beside each lane's row
foreach lane {0 1 2 3} {
  set_io_pin_constraint -pin_names [port_names [list rx_data$lane\[*\] rx_valid$lane]] \
    -region left:[lane_span u_lane$lane]
}

# transmit words, ready and presets on the east edge above the keep-out, lanes 0 to 3 from north to south
set slice [expr { ($die_height - 1.08 - $keepout_y) / 4 }]
foreach lane {0 1 2 3} {
  set top [expr { $die_height - 1.08 - $lane * $slice }]
  set_io_pin_constraint -pin_names [port_names [list tx_data$lane\[*\] tx_ready$lane eq_preset$lane\[*\]]] \
    -region right:[expr { $top - $slice + 0.5 }]-$top
}

# the core clock enters on the south edge in the gap between lane 3 and the keep-out
set lane3_east [expr { double([[[$block findInst u_lane3] getBBox] xMax]) / $dbu }]
set_io_pin_constraint -pin_names core_clk -region bottom:[expr { $lane3_east + 0.5 }]-[expr { $keepout_x - 1 }]

# aux, register port, resets and scan on the north edge
set north [port_names {aux_* reg_* core_rst_n scan_in[*] scan_out[*]}]
set_io_pin_constraint -pin_names $north -region top:1.08-[expr { $die_width - 1.08 }]

# The scan enable reaches every scan flop of the top and the four lanes'
# enable pins. Placed freely with the other north pins it went to the
# north-east corner, and the wire from its port buffer to the first tree
# buffer alone took 110 ps at SS in a trial placement. Sign-off read the
# enable 28.8 ps short at lane_seed_out (top route 5). It enters at the
# middle of the north edge.
set_io_pin_constraint -pin_names scan_en \
  -region top:[expr { $die_width / 2 - 4 }]-[expr { $die_width / 2 + 4 }]
