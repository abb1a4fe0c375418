# Second detailed route of a repair round. The router can stop with
# DRT-1231 on a pin that the repair did not touch (top route 9: the scan
# enable pin of a deskew register). The nets of the pins that the failed
# runs named (ECO_FAILED_LOG, one log or more) lose their wires, with the
# other nets of those pins' cells but their clocks, and the round's repaired database is
# routed again. In top route 19 a second route stopped on another pin, so
# the round tries again with every log so far (flow/lttpr.mk).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_repaired.odb 5_1_grt.sdc
set block [ord::get_db_block]

set log ""
foreach file $::env(ECO_FAILED_LOG) {
  set stream [open $file]
  append log [read $stream]
  close $stream
}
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
  if { [$inst findITerm [string range $pin [expr { $split + 1 }] end]] == "NULL" } {
    utl::error FLW 1174 "DRT-1231 names $pin, which is not a pin of [$inst getName]"
  }
  set named [[$inst findITerm [string range $pin [expr { $split + 1 }] end]] getNet]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getWire] == "NULL" || [$net getSigType] in {POWER GROUND}
         || ([$net getSigType] == "CLOCK" && $net != $named) } {
      continue
    }
    odb::dbWire_destroy [$net getWire]
    lappend nets [$net getName]
  }
}
if { [llength $nets] == 0 } {
  utl::error FLW 1172 "no DRT-1231 pin with a routed net in $::env(ECO_FAILED_LOG)"
}
utl::info FLW 1173 "[llength $nets] more nets routed again after DRT-1231: $nets"

detailed_route -output_drc $::env(REPORTS_DIR)/$::env(ECO_REPORT) -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) \
  -verbose 1
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
