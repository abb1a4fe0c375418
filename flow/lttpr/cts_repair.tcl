set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set root [[$block findBTerm core_clk] getNet]

# Each deskew macro gets a clock buffer of its own beside its clock pins,
# fed from the clock net of its lane's input clock gate, so that the
# macro takes its clock a buffer after that gate's input while the input
# registers that drive its write data take theirs through the gate and
# its tree. On register leaves the macros took their clock 100 to 250 ps
# after those registers at FF, and hold repair put some twenty buffers on
# every write data bit.
set macros {}
foreach {name pin} $::macro_clock_pins {
  dict lappend macros $name $pin
}
set gates {}
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    lappend gates $inst
  }
}
set db [ord::get_db]
dict for {name pins} $macros {
  if { ![regexp {u_ram_(lo|hi)([0-3])/} $name -> half lane] } {
    utl::error FLW 1102 "no lane for macro $name"
  }
  # The lane's input gate or, where the gate was copied by location
  # (flow/lttpr/clock_gates.tcl), the copy nearest the macro: in top route
  # 10 the buffer hung on the gate's own clock net, whose driver stood
  # beside the gate at the centre of its remaining registers, and the macros
  # of lane 2 took their clock late enough to miss hold by 68 ps at FF.
  set inst [$block findInst $name]
  lassign [[$inst findITerm [lindex $pins 0]] getAvgXY] found x y
  set gate ""
  set nearest ""
  foreach candidate $gates {
    set plain [string map {\\ {}} [$candidate getName]]
    if { $plain == "u_deskew/g_input\[$lane\].u_in_gate/u_cell" ||
         [string match "u_deskew/g_input\\\[$lane\\\].u_in_gate/u_cell_copy_*" $plain] } {
      lassign [[$candidate findITerm CLK] getAvgXY] found cx cy
      set distance [expr { abs($cx - $x) + abs($cy - $y) }]
      if { $gate == "" || $distance < $nearest } {
        set gate $candidate
        set nearest $distance
      }
    }
  }
  if { $gate == "" } {
    utl::error FLW 1108 "no input clock gate for lane $lane"
  }
  set box [$inst getBBox]
  set side [expr { [$inst getOrient] == "MY" ? [$box xMax] + $dbu : [$box xMin] - 2 * $dbu }]
  set stem [string map {/ _} [file dirname $name]]
  set buffer [odb::dbInst_create $block [$db findMaster BUFx24_ASAP7_75t_L] ${stem}_clock]
  set net [odb::dbNet_create $block ${stem}_clock_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$gate findITerm CLK] getNet]
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    [$inst findITerm $pin] connect $net
  }
  $buffer setLocation $side $y
  $buffer setPlacementStatus PLACED
  utl::info FLW 1103 "$name clocked by [$buffer getName] from [[[$gate findITerm CLK] getNet] getName]"
}

# leaves that span the die, cut before the lanes are balanced
source [file join [file dirname [info script]] clock_leaves.tcl]
split_clock_leaves $clock_leaf_span $clock_leaf_group $clock_leaf_reach
estimate_parasitics -placement

# The lanes' flops sit behind their own tree, whose delay the lane's slow
# Liberty view gives as max_clock_tree_path.
set library [lsearch -inline $::env(SLOW_LIB_FILES) */lane_slow.lib]
set stream [open $library]
set text [read $stream]
close $stream
if { ![regexp {max_clock_tree_path;.*?cell_rise.*?values\("\s*([0-9.]+)[",]} $text -> insertion] } {
  utl::error FLW 1104 "no max_clock_tree_path in $library"
}

# late rising edge at a clock pin, in ps
proc rise_latency { pin } {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if { $path == "NULL" } {
    return ""
  }
  return [expr { [$path arrival] * 1e12 }]
}

proc register_mean {} {
  sta::worst_slack_cmd max
  set total 0.0
  set count 0
  foreach sink [all_registers -clock core_clk -edge_triggered -clock_pins] {
    if { [[[[sta::sta_to_db_pin $sink] getInst] getMaster] isBlock] } {
      continue
    }
    set latency [rise_latency $sink]
    if { $latency != "" } {
      set total [expr { $total + $latency }]
      incr count
    }
  }
  if { $count == 0 } {
    utl::error FLW 1107 "no clock latency at the core_clk registers"
  }
  return [expr { $total / $count }]
}

# the root-net pin that leads to a clock pin through buffers
proc root_entry { iterm root } {
  for { set depth 0 } { $depth < 40 } { incr depth } {
    set net [$iterm getNet]
    if { $net == $root } {
      return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    set iterm [[[$net getFirstOutput] getInst] findITerm A]
  }
  utl::error FLW 1106 "no path from the root to [[$iterm getInst] getName]"
}

# Lane branch: a buffer at the middle of the lanes' clock pins, fed from
# the root, and one beside each pin, since the abstract can give a pin
# the load of every flop in the lane.
set lane_pins {}
set sum_x 0
set sum_y 0
foreach {name pin} $::lane_clock_pins {
  set iterm [[$block findInst $name] findITerm $pin]
  $iterm connect $root
  lappend lane_pins $name/$pin
  lassign [$iterm getAvgXY] found x y
  set sum_x [expr { $sum_x + $x }]
  set sum_y [expr { $sum_y + $y }]
}
set count [llength $lane_pins]
estimate_parasitics -placement
insert_buffer -buffer_cell BUFx24_ASAP7_75t_L -net core_clk -load_pins $lane_pins \
  -location [list [expr { $sum_x / $count / $dbu }] [expr { $sum_y / $count / $dbu }]] \
  -buffer_name lane_clock_root -net_name lane_clock
foreach {name pin} $::lane_clock_pins {
  set iterm [[$block findInst $name] findITerm $pin]
  lassign [$iterm getAvgXY] found x y
  insert_buffer -buffer_cell BUFx24_ASAP7_75t_L -load_pins [list $name/$pin] \
    -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
    -buffer_name ${name}_clock -net_name ${name}_clock
}
repair_clock_nets
estimate_parasitics -placement

# Balance the lanes' flops against the mean of the top's own registers,
# a buffer at a time, at the root: ahead of the lane branch while the
# lanes are early, ahead of the rest of the tree while they are late.
# It stops within 15 ps or once the sign turns, half a buffer either way.
set port_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set near_port [list [expr { double([$port_box xMin]) / $dbu }] 2.0]
set direction 0
for { set step 0 } { $step < 30 } { incr step } {
  set mean [register_mean]
  set lanes 0.0
  foreach pin $lane_pins {
    set lanes [expr { $lanes + [rise_latency [get_pins $pin]] + $insertion }]
  }
  set lanes [expr { $lanes / $count }]
  utl::info FLW 1105 [format "lanes' flops at %.1f ps (insertion %.1f ps), top registers at %.1f ps" \
    $lanes $insertion $mean]
  set sign [expr { $mean > $lanes ? 1 : -1 }]
  if { abs($mean - $lanes) < 15 || $sign == -$direction } {
    break
  }
  set direction $sign
  set entry [root_entry [[$block findInst [lindex $::lane_clock_pins 0]] findITerm [lindex $::lane_clock_pins 1]] $root]
  if { $mean > $lanes } {
    insert_buffer -buffer_cell BUFx24_ASAP7_75t_L -load_pins [list $entry] \
      -location $near_port -buffer_name lane_clock_delay_$step
  } else {
    set others {}
    foreach iterm [$root getITerms] {
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      if { $name != $entry } {
        lappend others $name
      }
    }
    insert_buffer -buffer_cell BUFx24_ASAP7_75t_L -net core_clk -load_pins $others \
      -location $near_port -buffer_name tree_clock_delay_$step
  }
  estimate_parasitics -placement
}

# The clock gates take their clock ahead of the registers, which left the
# scan enable 147 ps short of the deskew input gates' SE pins through the
# resizer's tree. They get buffers of their own, one to a cluster of
# gates under one fed from the port buffer, and the registers' enables
# get the lane's balanced tree first.
source [file join [file dirname [info script]] .. lane scan_enable_tree.tcl]
set port_loads [[[$block findBTerm scan_en] getNet] getITerms]
if { [llength $port_loads] != 1 } {
  utl::error FLW 1131 "scan_en has [llength $port_loads] loads, expected its port buffer"
}
set enable [[[[lindex $port_loads 0] getInst] findITerm Y] getNet]
set gates {}
set emptied {}
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    set pin [$inst findITerm SE]
    set net [$pin getNet]
    if { $net == "NULL" || !([string match scan_en_leaf_net_* [$net getName]] || $net == $enable) } {
      utl::warn FLW 1133 "[$inst getName] has its SE pin off the scan enable tree"
      continue
    }
    lappend emptied [$net getName]
    $pin disconnect
    lassign [$pin getAvgXY] found x y
    lappend gates [list $pin $x $y]
  }
}

# The lanes' enable pins take the enable at 65% of the period from the
# lanes' flops, which left the tree's three levels 111 ps short at the
# south-west lane. They get a buffer of their own at their centre.
set lane_pins {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "lane" } {
    set pin [$inst findITerm scan_en]
    lappend emptied [[$pin getNet] getName]
    $pin disconnect
    lassign [$pin getAvgXY] found x y
    lappend lane_pins [list $pin $x $y]
  }
}
set db [ord::get_db]
set lane_buffer [lindex [scan_enable_level $block [list $lane_pins] \
  [$db findMaster BUFx12f_ASAP7_75t_SL] scan_en_lanes] 0]
[lindex $lane_buffer 0] connect $enable

set gate_leaves [scan_enable_level $block [scan_enable_split $gates 6] \
  [$db findMaster BUFx6f_ASAP7_75t_SL] scan_en_gates_leaf]
set gate_root [lindex [scan_enable_level $block [list $gate_leaves] \
  [$db findMaster BUFx12f_ASAP7_75t_SL] scan_en_gates] 0]
[lindex $gate_root 0] connect $enable
[[lindex $gate_root 0] getInst] rename scan_en_gates_buffer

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
utl::info FLW 1132 "[llength $gates] clock gate enables on [llength $gate_leaves] buffers, [llength $lane_pins] lane enables on one"

# Port budgets follow the built tree, so the constraints are read again
# before repair. The flow's own SDC_FILE is no longer set here.
set ::clock_tree_built 1
source $::env(LTTPR_SDC)
estimate_parasitics -placement
report_clock_skew
report_clock_min_period

# Repair against the tree, then legalize. The buffer cap is raised as in
# the lane, where hold repair stopped at the resizer's default.
repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose
report_tns
report_wns
report_worst_slack -min
