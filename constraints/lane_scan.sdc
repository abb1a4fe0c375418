# scan ports, at the channel split of whichever period the mode gives
set scan_period [get_property [get_clocks core_clk] period]
set scan_outside [at_mean_arrival core_clk]
set scan_budget [expr {0.65 * $scan_period}]

# chains
set_input_delay {*}$scan_outside -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay {*}$scan_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$scan_outside -min 0 [get_ports {scan_out[*]}]

# enable, held by case analysis in shift mode
set_input_delay {*}$scan_outside -max $scan_budget [get_ports scan_en]
set_input_delay {*}$scan_outside -min 0 [get_ports scan_en]
