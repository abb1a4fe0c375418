# clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 28 [get_clocks {core_clk reg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk reg_clk}]

# scan_en is held high for the whole of shift mode
set_case_analysis 1 [get_ports scan_en]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the macro Liberty is typical only, so it gets twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
# The ports count from the register nearest the mean clock arrival of the
# top's own registers (the lanes are blocks here). Flat timing, where the
# lanes' registers would join that mean, names the sign-off's register in
# ::top_port_reference.
proc top_outside {clock} {
  if {[info exists ::top_port_reference($clock)]} {
    set ::top_port_reference_used($clock) 1
    return [list -clock $clock -reference_pin [get_pins $::top_port_reference($clock)]]
  }
  return [at_mean_arrival $clock]
}
set core_outside [top_outside core_clk]
set reg_outside [top_outside reg_clk]

# phys and aux at their functional budgets
set core_inputs [get_ports {rx_data*[*] rx_valid* tx_ready* aux_in_data[*] aux_in_start aux_in_end aux_in_valid aux_out_ready}]
set core_outputs [get_ports {tx_data*[*] eq_preset*[*] aux_in_ready aux_out_data[*] aux_out_start aux_out_end aux_out_valid}]
set_input_delay {*}$core_outside -max 470 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 470 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# register port
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$reg_outside -max 4500 $register_inputs
set_input_delay {*}$reg_outside -min 0 $register_inputs
set_output_delay {*}$reg_outside -max 4500 $register_outputs
set_output_delay {*}$reg_outside -min 0 $register_outputs

# asynchronous resets
# each reset enters a two-flop synchronizer in its own domain; the bound keeps its route within one core cycle
set_max_delay 941 -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n}]
# the synchronizer absorbs any arrival, so there is no hold requirement
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]

# register port handshake
# both clocks stay asynchronous in shift; crossings keep the functional bound
set_max_delay 941 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
# handshake paths are sampled by synchronizers or held stable, so they have no hold requirement
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
# both clocks stay asynchronous in shift; crossings keep the functional bound
set_max_delay 941 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
# handshake paths are sampled by synchronizers or held stable, so they have no hold requirement
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
