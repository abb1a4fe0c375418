source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_1_eco.odb
set block [ord::get_db_block]
set started [clock seconds]

# The router can stop with DRT-1231 on a pin that the ECO did not touch.
# On a second run, the nets of the pins that the first run named lose
# their wires too.
set retried {}
if { [env_var_exists_and_non_empty ECO_FAILED_LOG] } {
  set stream [open $::env(ECO_FAILED_LOG)]
  set log [read $stream]
  close $stream
  foreach {whole pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log] {
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr { $split - 1 }]]]
    if { $inst == "NULL" || [$inst findITerm [string range $pin [expr { $split + 1 }] end]] == "NULL" } {
      utl::error FLW 1411 "DRT-1231 names $pin, which is not in the database"
    }
    set net [[$inst findITerm [string range $pin [expr { $split + 1 }] end]] getNet]
    if { $net != "NULL" && [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
      lappend retried [$net getName]
    }
  }
  utl::info FLW 1412 "[llength $retried] more nets routed again after DRT-1231: $retried"
}

set drc_report $::env(REPORTS_DIR)/5_route_eco_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1
set stream [open $drc_report]
set markers [regexp -all {violation type} [read $stream]]
close $stream
utl::info FLW 1413 "detailed route: $markers markers after [expr { [clock seconds] - $started }] s"
if { $markers > 0 } {
  utl::error FLW 1414 "$markers routing markers left, see $drc_report"
}

# the top's wires, kept clear while routing
set kept [llength [$block getObstructions]]
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
utl::info FLW 1415 "$kept obstructions of the top's wiring removed"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

set stream [open $::env(REPORTS_DIR)/eco_apply.txt a]
puts $stream "routing markers: $markers"
if { $retried != {} } {
  puts $stream "nets routed again after DRT-1231: [llength $retried]"
}
close $stream
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(ECO_BASE_SDC) $::env(RESULTS_DIR)/5_route.sdc
