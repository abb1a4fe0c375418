# clock
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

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
set outside [at_mean_arrival core_clk]

# functional ports keep the lane's 35% share of the shift period
set shift_budget [expr {0.65 * 10000}]

# inputs
set functional_inputs [get_ports {rx_data[*] rx_valid tx_ready eb_read eb_adjust[*] eb_adjust_seq[*] tx_block[*] tx_block_valid rst_n lane_seed[*] eb_high_mark[*] eb_low_mark[*] lane_enable tx_pattern[*]}]
set_input_delay {*}$outside -max $shift_budget $functional_inputs
set_input_delay {*}$outside -min 0 $functional_inputs

# outputs
set functional_outputs [get_ports {tx_data[*] eb_block[*] eb_valid eb_drop_request eb_insert_request tx_request block_lock eb_level[*] eb_low eb_overflow eb_underflow eb_adjust_count[*] header_errors[*]}]
set_output_delay {*}$outside -max $shift_budget $functional_outputs
set_output_delay {*}$outside -min 0 $functional_outputs
