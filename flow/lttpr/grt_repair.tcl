# Repair on the global route's parasitics, then route again in full. The
# flow's incremental route after repair ran for 38 minutes in maze routing
# on a top that was not yet free of overflow, while a full route takes a
# few minutes.
estimate_parasitics -global_routing
repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_repair.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide

source [file join [file dirname [info script]] .. lane figures.tcl]
write_figures 5_1_grt
