# A leaf qualifies only if buffers alone lead it back to the root, since
# a leaf behind a clock gate would stop the macro with its registers.
proc buffered_from_root { net root } {
  for { set depth 0 } { $depth < 40 } { incr depth } {
    if { $net == $root } {
      return 1
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if { $net == "NULL" } {
      return 0
    }
  }
  return 0
}

# macro clock pins onto the nearest register leaf
set block [ord::get_db_block]
set root [[$block findBTerm core_clk] getNet]
foreach {name pin} $::macro_clock_pins {
  set iterm [[$block findInst $name] findITerm $pin]
  lassign [$iterm getAvgXY] found x y
  set best ""
  set distance inf
  foreach sink [all_registers -edge_triggered -clock_pins] {
    set clock [sta::sta_to_db_pin $sink]
    if { [[[$clock getInst] getMaster] isBlock] || [$clock getNet] == "NULL" || [$clock getNet] == $root } {
      continue
    }
    lassign [$clock getAvgXY] found sink_x sink_y
    set length [expr { abs($sink_x - $x) + abs($sink_y - $y) }]
    if { $length < $distance && [buffered_from_root [$clock getNet] $root] } {
      set distance $length
      set best [$clock getNet]
    }
  }
  if { $best == "" } {
    utl::error FLW 1002 "no register leaf for $name/$pin"
  }
  $iterm connect $best
  utl::info FLW 1003 [format "%s/%s on %s, %.1f um away" $name $pin [$best getName] \
    [expr { $distance / [$block getDbUnitsPerMicron] }]]
}

# Port budgets follow the built tree, so the constraints are read again
# before repair. The flow's own SDC_FILE is no longer set here.
set ::clock_tree_built 1
source $::env(LANE_SDC)
estimate_parasitics -placement
report_clock_skew
report_clock_min_period

# Repair against the tree, then legalize. Hold repair stopped at the
# resizer's default buffer cap (RSZ-0060), so the cap is raised.
repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose
report_tns
report_wns
report_worst_slack -min
