# scan ports; lane chains on bits 31 to 0, the top's core_clk chains on 42 to 32, its reg_clk chain on 43
set scan_core_outside [top_outside core_clk]
set scan_reg_outside [top_outside reg_clk]

# The top keeps 60% of the period for the route to a lane's scan pins,
# which take the lane's own 35% split on the remainder.
set scan_core_budget [expr {0.40 * [get_property [get_clocks core_clk] period]}]
set scan_reg_budget [expr {0.40 * [get_property [get_clocks reg_clk] period]}]

# core_clk chains
set core_bits {}
for {set bit 0} {$bit < 43} {incr bit} {
  lappend core_bits $bit
}
set core_scan_in [get_ports [lmap bit $core_bits {string cat scan_in \[ $bit \]}]]
set core_scan_out [get_ports [lmap bit $core_bits {string cat scan_out \[ $bit \]}]]
set_input_delay {*}$scan_core_outside -max $scan_core_budget $core_scan_in
set_input_delay {*}$scan_core_outside -min 0 $core_scan_in
set_output_delay {*}$scan_core_outside -max $scan_core_budget $core_scan_out
set_output_delay {*}$scan_core_outside -min 0 $core_scan_out

# reg_clk chain
set_input_delay {*}$scan_reg_outside -max $scan_reg_budget [get_ports {scan_in[43]}]
set_input_delay {*}$scan_reg_outside -min 0 [get_ports {scan_in[43]}]
set_output_delay {*}$scan_reg_outside -max $scan_reg_budget [get_ports {scan_out[43]}]
set_output_delay {*}$scan_reg_outside -min 0 [get_ports {scan_out[43]}]

# enable, held by case analysis in shift mode
set_input_delay {*}$scan_core_outside -max $scan_core_budget [get_ports scan_en]
set_input_delay {*}$scan_core_outside -min 0 [get_ports scan_en]
# The enable's arrival is given against core_clk and holds the core tree's latency, which the
# crossing bound cannot leave out. The reg_clk scan flops and clock gates take it within one
# reg_clk period instead. The flops have scan enables only once the chains are stitched, and
# before that the enable reaches no reg_clk pin in a timed mode.
set reg_scan_enables {}
foreach pin [get_pins -quiet -of_objects [all_registers -clock reg_clk -edge_triggered]] {
  if { [get_property $pin lib_pin_name] == "SE" } {
    lappend reg_scan_enables $pin
  }
}
if { [llength $reg_scan_enables] > 0 } {
  foreach gate [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] {
    set gate_clocks [get_property [get_pins -of_objects $gate -filter "lib_pin_name == CLK"] clocks]
    if { [llength $gate_clocks] == 1 && [get_full_name $gate_clocks] == "reg_clk" } {
      lappend reg_scan_enables [get_pins -of_objects $gate -filter "lib_pin_name == SE"]
    }
  }
  set_max_delay [get_property [get_clocks reg_clk] period] -ignore_clock_latency \
    -from [get_ports scan_en] -to $reg_scan_enables
}
