set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set reports $::env(FLAT_REPORTS)

# every input must be there; a session with one missing fails
set missing {}
foreach file [concat $::env(FLAT_LIBS) $::env(FLAT_NETLISTS) $::env(FLAT_LANE_SPEF) $::env(FLAT_TOP_SPEF) $::env(FLAT_SDC)] {
  if { ![file exists $file] } {
    lappend missing $file
  }
}
if { [llength $missing] > 0 } {
  foreach file $missing {
    puts "FAIL: missing $file"
  }
  exit 1
}

# the lane's own netlist stands in for its timing view
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design lttpr

# parasitics: one extraction of the lane for each copy, then the top
for { set lane 0 } { $lane < 4 } { incr lane } {
  read_spef -path u_lane$lane $::env(FLAT_LANE_SPEF)
}
read_spef $::env(FLAT_TOP_SPEF)

# Each net across a lane edge keeps only its top part, since the lane's
# part hangs on the lane's own port net. The counts show how many.
set annotation_file $reports/${corner}_${mode}_annotation.rpt
report_parasitic_annotation > $annotation_file
set file [open $annotation_file]
foreach line [split [read $file] "\n"] {
  if { [string match Found* $line] } {
    puts "note: $line"
  }
}
close $file

# The port budgets are set against the built tree's mean arrival, which
# the constraints measure only with propagated clocks.
set ::clock_tree_built 1
foreach sdc $::env(FLAT_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# hold everywhere, setup at the slow corner only
set failures 0
set kinds [expr { $corner == "slow" ? {setup hold} : {hold} }]
foreach kind $kinds {
  set delay [expr { $kind == "setup" ? "max" : "min" }]
  set slack [worst_slack -$delay]
  set total [total_negative_slack -$delay]
  report_checks -path_delay $delay -group_path_count 20 -format full_clock_expanded \
    > $reports/${corner}_${mode}_$kind.rpt
  set line [format "%s %s %s: worst slack %.1f ps, total negative %.1f ps" $corner $mode $kind $slack $total]
  if { $slack < 0.0 } {
    puts "FAIL: $line"
    incr failures
  } else {
    puts "ok: $line"
  }
}

# unconstrained endpoints would pass silently, so they are listed
set check_file $reports/${corner}_${mode}_check_setup.rpt
check_setup -verbose -unconstrained_endpoints -generated_clocks -loops > $check_file
set file [open $check_file]
foreach line [split [read $file] "\n"] {
  if { [string match Warning* $line] } {
    puts "note: $line"
  }
}
close $file

exit [expr { $failures > 0 }]
