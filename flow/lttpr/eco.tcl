# Repair of the routed top. The repair after global route worked on
# estimated wires, and the routed top can miss hold at the deskew macros'
# write data and the lanes' outputs, and slew on the longer nets. Nets
# with router markers are routed again too. Only new and resized cells
# move in the legalization, which in top route 5 moved enough
# neighbours to send 1,588 nets back to the router.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_drt.odb 5_1_grt.sdc
set ::clock_tree_built 1
source $::env(LTTPR_SDC)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] .. repair_routed.tcl]
reroute_marker_nets $::env(REPORTS_DIR)/5_route_drc.rpt
repair_routed $::env(RESULTS_DIR)/5_2_route_drt.spef $::env(ECO_SLEW_MARGIN) $::env(ECO_CAP_MARGIN) \
  $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN) 1

detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) \
  -verbose 1
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
