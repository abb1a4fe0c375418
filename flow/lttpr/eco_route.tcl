# Second detailed route of a repair round. The router can stop with
# DRT-1231 on a pin that the repair did not touch (top route 9: the scan
# enable pin of a deskew register). The nets of the pins that the first
# run named lose their wires too, and the round's repaired database is
# routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_repaired.odb 5_1_grt.sdc
set block [ord::get_db_block]

set stream [open $::env(ECO_FAILED_LOG)]
set log [read $stream]
close $stream
set nets {}
foreach {whole pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log] {
  set split [string last / $pin]
  set inst [$block findInst [string map {\\ {}} [string range $pin 0 [expr { $split - 1 }]]]]
  if { $inst == "NULL" } {
    set inst [$block findInst [string range $pin 0 [expr { $split - 1 }]]]
  }
  if { $inst == "NULL" } {
    utl::error FLW 1171 "DRT-1231 names $pin, which is not in the database"
  }
  set net [[$inst findITerm [string range $pin [expr { $split + 1 }] end]] getNet]
  if { $net != "NULL" && [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
    lappend nets [$net getName]
  }
}
if { [llength $nets] == 0 } {
  utl::error FLW 1172 "no DRT-1231 pin in $::env(ECO_FAILED_LOG)"
}
utl::info FLW 1173 "[llength $nets] more nets routed again after DRT-1231: $nets"

detailed_route -output_drc $::env(REPORTS_DIR)/$::env(ECO_REPORT) -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) \
  -verbose 1
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
