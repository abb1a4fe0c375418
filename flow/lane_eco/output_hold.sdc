# Read by the ECO's region repair alone (flow/lane_eco/apply.tcl) and never
# written out: the ECO lane's views and sign-off keep constraints/lane_func.sdc.
#
# The ECO leaves the top unchanged. The top met hold through the frozen
# lane's views; through the ECO lane's it missed hold by 2.0 ps at FF at
# u_lane0/eb_adjust_count[12] (sign-off 7 of the ECO top), while the ECO
# lane met its 45 ps channel hold budget on eb_adjust_count with 23.9 to
# 34.3 ps to spare (sign-off 7 of the ECO lane). The repair therefore holds
# these outputs a further
# ECO_OUTPUT_HOLD_MARGIN ps past the budget. The flow's 40 ps is above the
# largest of those spare slacks, so the repair has to delay every counter
# output, by at least 10.7 ps where it meets its 5 ps hold margin.
#
# The repair reads this after the clock is propagated, so the delays count
# from the register nearest the mean clock arrival, as in sign-off (the
# base constraints were read on an ideal clock there). Both delays of the
# ports are given again, the maximum as in constraints/lane_func.sdc.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set_output_delay {*}$outside -max [expr {0.65 * 941}] [get_ports $::env(ECO_OUTPUT_HOLD_PORTS)]
set_output_delay {*}$outside -min [expr { -45 - $::env(ECO_OUTPUT_HOLD_MARGIN) }] [get_ports $::env(ECO_OUTPUT_HOLD_PORTS)]
