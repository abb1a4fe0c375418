# Repair of the routed top. The repair after global route worked on
# estimated wires, and the routed top can miss hold at the deskew macros'
# write data and the lanes' outputs, and slew on the longer nets. Nets
# with router markers are routed again too. Only new and resized cells
# move in the legalization, which in top route 5 moved enough
# neighbours to send 1,588 nets back to the router.
# A round reads ECO_ODB with its extraction ECO_SPEF and the router's
# markers ECO_MARKERS, and writes its own markers to ECO_REPORT.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_ODB) 5_1_grt.sdc

# The flow's stages bar their cells one by one, and load_design does not.
# Without the list, repair_design buffered a long wire of the deskew output
# registers with an HB1xp67 and left 824 ps of slew and -196.3 ps of setup
# at SS (top route 6).
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
source $::env(LTTPR_SDC)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] .. repair_routed.tcl]
reroute_marker_nets $::env(REPORTS_DIR)/$::env(ECO_MARKERS)
# the clock balance on the extracted wires, where the round asks for it
set first ""
if { $::env(ECO_CLOCK_BALANCE) } {
  source [file join [file dirname [info script]] clock_balance.tcl]
  set first {balance_clock_routed 20.0 20.0 BUFx2_ASAP7_75t_L clock_balance}
}
repair_routed $::env(RESULTS_DIR)/$::env(ECO_SPEF) $::env(ECO_SLEW_MARGIN) $::env(ECO_CAP_MARGIN) \
  $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN) 1 $first

# kept for a second detailed route after DRT-1231 (flow/lttpr/eco_route.tcl)
orfs_write_db $::env(RESULTS_DIR)/5_2_route_repaired.odb

detailed_route -output_drc $::env(REPORTS_DIR)/$::env(ECO_REPORT) -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) \
  -verbose 1
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
