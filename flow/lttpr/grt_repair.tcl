# Repair on the global route's parasitics, then route the changed nets
# incrementally. On the 54% outline a full route after the repair did not
# clear its overflow in 60 rounds (top route 9: 98, 128 and 125 congested
# gcells after 10, 20 and 30), while the first route had cleared it.
# The clock tree is balanced first, on the same parasitics
# (flow/lttpr/clock_balance.tcl).
source [file join [file dirname [info script]] clock_balance.tcl]
balance_clock_grt $::env(CLOCK_LATE_LIMIT) $::env(CLOCK_LEAF_REACH) 10.0 $::env(CLOCK_EARLY_LIMIT) 20.0 \
  BUFx2_ASAP7_75t_L clock_balance $::env(CLOCK_BALANCE_PASSES)

estimate_parasitics -global_routing
# The repair's own parasitic updates route the changed nets incrementally
# under the flags of -start_incremental, and without -allow_congestion
# there they stopped the stage inside the hold repair (GRT-0232, top
# route 14, twice: once with the flags on -end_incremental alone).
global_route -start_incremental -allow_congestion
repair_design_helper
# Without buffer removal: on top route 19 the setup repair took a buffer
# out and put one back on the scan enable path to the deskew transmit
# gates every two iterations (removed 2 to 22, inserted 11 to 31 from
# iteration 30 to 70, worst slack fixed at -27.9 ps), and at iteration 84
# the incremental route under it stopped the stage with an edge usage of
# 65535 against a limit of 3300 (GRT-0228).
repair_timing_helper -skip_buffer_removal
detailed_placement
check_placement -verbose
global_connect
# What overflow the repair's buffers leave goes to the detailed router, as
# in the repair rounds after routing. On the rebuilt lane (top route 14)
# the hold repair stopped the stage with 96 gcells over capacity, 94 of
# them by one track.
global_route -end_incremental -congestion_iterations 60 -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_repair.rpt

estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide

source [file join [file dirname [info script]] .. lane figures.tcl]
write_figures 5_1_grt
