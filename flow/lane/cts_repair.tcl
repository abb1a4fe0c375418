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

# Each macro clock pin gets a buffer of the nearest register leaf's own
# kind, fed from that leaf's input and placed at the pin. Hung on the leaf
# itself, a macro took its clock 20 to 30 ps after the leaf's registers at
# FF, through the stub and its pin load, and every write pin paid for that
# in hold buffers.
set block [ord::get_db_block]
set root [[$block findBTerm core_clk] getNet]
set count 0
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
  set leaf [[$best getFirstOutput] getInst]
  set buffer [odb::dbInst_create $block [$leaf getMaster] clkbuf_macro_$count]
  set net [odb::dbNet_create $block clknet_macro_$count]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr count
  utl::info FLW 1003 [format "%s/%s on %s, a twin of %s %.1f um away" $name $pin [$buffer getName] \
    [$leaf getName] [expr { $distance / [$block getDbUnitsPerMicron] }]]
}

# The clock gates take their clock about 140 ps ahead of the registers,
# which leaves the scan enable too little time to reach their SE pins
# through the register tree. They get a buffer of their own, fed from the
# port buffer and placed at their centre.
set port_loads [[[$block findBTerm scan_en] getNet] getITerms]
if { [llength $port_loads] != 1 } {
  utl::error FLW 1004 "scan_en has [llength $port_loads] loads, expected its port buffer"
}
set enable [[[[lindex $port_loads 0] getInst] findITerm Y] getNet]
set gates {}
set sum_x 0
set sum_y 0
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    lappend gates $inst
    lassign [$inst getLocation] x y
    set sum_x [expr { $sum_x + $x }]
    set sum_y [expr { $sum_y + $y }]
  }
}
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx6f_ASAP7_75t_SL] scan_en_gates_buffer]
set gate_enable [odb::dbNet_create $block scan_en_gates]
[$buffer findITerm A] connect $enable
[$buffer findITerm Y] connect $gate_enable
set emptied {}
foreach gate $gates {
  set pin [$gate findITerm SE]
  lappend emptied [[$pin getNet] getName]
  $pin disconnect
  $pin connect $gate_enable
}
$buffer setLocation [expr { $sum_x / [llength $gates] }] [expr { $sum_y / [llength $gates] }]
$buffer setPlacementStatus PLACED

# tree buffers left without loads
set emptied [lsort -unique $emptied]
while { [llength $emptied] > 0 } {
  set net [$block findNet [lindex $emptied 0]]
  set emptied [lrange $emptied 1 end]
  if { $net == "NULL" || [llength [$net getITerms]] != 1 || [llength [$net getBTerms]] != 0 } {
    continue
  }
  set driver [[lindex [$net getITerms] 0] getInst]
  if { ![string match BUF* [[$driver getMaster] getName]] } {
    continue
  }
  set input [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  lappend emptied [$input getName]
}
global_connect
utl::info FLW 1005 "[llength $gates] clock gate enables on scan_en_gates"

source [file join [file dirname [info script]] scan_enable_tree.tcl]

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
