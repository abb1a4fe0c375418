# Skew balance of the routed top, on extracted parasitics. The tree
# builder left the top's registers spread over about 140 ps at SS, and
# sign-off allows 47 ps between a port register and the mean (top route 6:
# 74.1 ps). Balanced at the tree on placement parasitics, the spread came
# back at global route, where a gate's tree took 60 to 150 ps more at FF
# (top route 7), so the balance is made once the wires are known.
#
# Each register's deficit is its distance below a target a window under
# the latest register. Walking down from the root, every load pin whose
# registers all lack at least one buffer's delay gets a chain of delay
# buffers, as many as the smallest deficit behind it holds, and the walk
# goes on below it with the deficits less that delay. One pass is made,
# since new nets have no extracted parasitics until the next extraction.

proc clock_tree_cell { inst } {
  set master [[$inst getMaster] getName]
  return [expr { [string match BUF* $master] || [string match INV* $master] || [string match ICG* $master] }]
}

# late rise arrival at each top register's clock pin, in ps, by instance name
proc clock_register_latencies { } {
  sta::worst_slack_cmd max
  set latencies [dict create]
  foreach sink [all_registers -clock core_clk -edge_triggered -clock_pins] {
    set iterm [sta::sta_to_db_pin $sink]
    if { [[[$iterm getInst] getMaster] isBlock] } {
      continue
    }
    set path [sta::vertex_worst_arrival_path_rf [lindex [$sink vertices] 0] rise max]
    if { $path != "NULL" } {
      dict set latencies [[$iterm getInst] getName] [expr { [$path arrival] * 1e12 }]
    }
  }
  return $latencies
}

proc clock_spread { latencies } {
  set values [dict values $latencies]
  set mean [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
  set worst 0.0
  set beyond 0
  foreach value $values {
    set worst [expr { max($worst, abs($value - $mean)) }]
    if { abs($value - $mean) > 47.0 } {
      incr beyond
    }
  }
  return [format "mean %.1f ps, %.1f to %.1f ps, worst %.1f ps from the mean, %d registers beyond 47 ps" \
    $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $worst $beyond]
}

# smallest deficit of the registers behind a load pin, or "" for none
proc clock_load_deficit { iterm deficits } {
  set inst [$iterm getInst]
  set name [$inst getName]
  if { [dict exists $deficits $name] } {
    return [dict get $deficits $name]
  }
  if { ![clock_tree_cell $inst] || [string match clkload* $name] } {
    return ""
  }
  set smallest ""
  foreach output [$inst getITerms] {
    if { ![$output isOutputSignal] || [$output getNet] == "NULL" } {
      continue
    }
    foreach load [[$output getNet] getITerms] {
      if { [$load isOutputSignal] } {
        continue
      }
      set deficit [clock_load_deficit $load $deficits]
      if { $deficit != "" && ($smallest == "" || $deficit < $smallest) } {
        set smallest $deficit
      }
    }
  }
  return $smallest
}

# load pins and their buffer counts, with the delay taken off the deficits below
proc clock_chains { net deficits offset step } {
  set chains {}
  foreach load [$net getITerms] {
    if { [$load isOutputSignal] } {
      continue
    }
    set deficit [clock_load_deficit $load $deficits]
    if { $deficit == "" } {
      continue
    }
    set count [expr { int(floor(($deficit - $offset) / $step + 0.5)) }]
    set below $offset
    if { $count > 0 } {
      lappend chains [list $load $count]
      set below [expr { $offset + $count * $step }]
    }
    set inst [$load getInst]
    if { [dict exists $deficits [$inst getName]] } {
      continue
    }
    foreach output [$inst getITerms] {
      if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
        set chains [concat $chains [clock_chains [$output getNet] $deficits $below $step]]
      }
    }
  }
  return $chains
}

proc balance_clock_routed { window step cell prefix } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set root [[$block findBTerm core_clk] getNet]
  set latencies [clock_register_latencies]
  utl::info FLW 1161 "clock balance, before: [clock_spread $latencies]"
  set target [expr { [tcl::mathfunc::max {*}[dict values $latencies]] - $window }]
  set deficits [dict create]
  dict for {name latency} $latencies {
    dict set deficits $name [expr { $target - $latency }]
  }

  # chains beside each load pin, which keep the nets above as they were
  # insert_buffer stops with EST-0104 on the global route's parasitics
  # once the balance has changed the tree; the deficits are already read
  estimate_parasitics -placement
  set added 0
  set chains [clock_chains $root $deficits 0.0 $step]
  foreach chain $chains {
    lassign $chain load count
    lassign [$load getAvgXY] found x y
    set location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
    for { set index 0 } { $index < $count } { incr index } {
      set pin "[[$load getInst] getName]/[[$load getMTerm] getName]"
      insert_buffer -buffer_cell $cell -load_pins [list $pin] -location $location \
        -buffer_name ${prefix}_$added
      set load [[[[$load getNet] getFirstOutput] getInst] findITerm A]
      incr added
    }
  }
  utl::info FLW 1163 "clock balance: $added buffers at [llength $chains] load pins"
}

# Balance on the global route's parasitics, before the repair there.
#
# On the tree of top route 9, timed on its global route, the registers
# arrived from 384 to 571 ps at SS about a mean of 447 ps, and each clock
# gate's registers arrived within a few ps of each other except where a
# leaf hung low in its gate's tree: the deskew output gate of lane 2 gave
# six registers 571 ps on a leaf that the leaf cut had fed from a long
# wire, the one of lane 0 gave a leaf 513 ps. The gates themselves were
# apart by up to 90 ps (deskew input gate of lane 2 at 400 ps, of lane 3
# at 484 ps). The lanes' flops were balanced at the tree against the mean
# of the top's registers, and the lanes' transmit outputs leave no room to
# delay the whole top, so the balance holds the mean and works from both
# ends: a leaf whose registers arrive more than late_limit after the mean
# is fed from a net higher up its tree, and every
# branch whose registers all arrive more than early_limit before the mean
# gets a chain of delay buffers at its load pin.

proc clock_mean { latencies } {
  set values [dict values $latencies]
  return [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
}

# buffers whose output nets lost every load, removed up the tree
proc clock_remove_emptied { nets } {
  set block [ord::get_db_block]
  set removed 0
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set loads 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] } {
        incr loads
      }
    }
    if { $loads > 0 || [llength [$net getBTerms]] != 0 } {
      continue
    }
    set output [$net getFirstOutput]
    if { $output == "NULL" } {
      continue
    }
    set driver [$output getInst]
    if { ![string match BUF* [[$driver getMaster] getName]] } {
      continue
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    lappend nets $input
  }
  return $removed
}

# The nets above a leaf buffer's input net, nearest first, each with its
# driver, up to a clock gate's output or the root port's net, which are
# left out: the gates are ICGx1, and a long wire on their output would slow
# their whole tree.
proc clock_input_pin { inst } {
  set input [$inst findITerm A]
  if { $input == "NULL" } {
    set input [$inst findITerm CLK]
  }
  return $input
}

proc clock_ancestor_nets { leaf } {
  set ancestors {}
  set driver $leaf
  for { set depth 0 } { $depth < 40 } { incr depth } {
    set input [clock_input_pin $driver]
    if { $input == "NULL" || [$input getNet] == "NULL" } {
      break
    }
    set output [[$input getNet] getFirstOutput]
    if { $output == "NULL" } {
      break
    }
    set driver [$output getInst]
    if { ![string match BUF* [[$driver getMaster] getName]] } {
      break
    }
    set above [[$driver findITerm A] getNet]
    if { $above == "NULL" || [$above getFirstOutput] == "NULL" } {
      break
    }
    set next [[$above getFirstOutput] getInst]
    if { ![string match BUF* [[$next getMaster] getName]] } {
      break
    }
    lappend ancestors [list $above $next]
  }
  return $ancestors
}

# latest register of each leaf buffer, by the buffer's name
proc clock_leaf_latest { latencies } {
  set block [ord::get_db_block]
  set latest [dict create]
  dict for {name latency} $latencies {
    set net [[[$block findInst $name] findITerm CLK] getNet]
    set leaf [[[$net getFirstOutput] getInst] getName]
    if { ![dict exists $latest $leaf] || [dict get $latest $leaf] < $latency } {
      dict set latest $leaf $latency
    }
  }
  return $latest
}

# mean latency of each clock gate's registers, by the gate's name
proc clock_gate_means { latencies } {
  set block [ord::get_db_block]
  set groups [dict create]
  dict for {name latency} $latencies {
    set iterm [[$block findInst $name] findITerm CLK]
    for { set depth 0 } { $depth < 40 } { incr depth } {
      set output [[$iterm getNet] getFirstOutput]
      if { $output == "NULL" } {
        break
      }
      set driver [$output getInst]
      if { [string match ICG* [[$driver getMaster] getName]] } {
        dict lappend groups [$driver getName] $latency
        break
      }
      set iterm [$driver findITerm A]
      if { $iterm == "NULL" } {
        break
      }
    }
  }
  set means [dict create]
  dict for {gate values} $groups {
    dict set means $gate [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
  }
  return $means
}

# the figure by which a move is judged: a gate's mean, a leaf's latest
proc clock_unit_figures { kind latencies } {
  if { $kind == "gates" } {
    return [clock_gate_means $latencies]
  }
  return [clock_leaf_latest $latencies]
}

# late rise arrival at a cell's output pin, in ps
proc clock_output_arrival { inst } {
  set pin [sta::find_pin "[$inst getName]/Y"]
  if { $pin == "NULL" || $pin == "" } {
    utl::error FLW 1168 "no pin [$inst getName]/Y in the timer"
  }
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  return [expr { [$path arrival] * 1e12 }]
}

# A late leaf moves to the net above it whose driver stands within reach
# um of it and whose earlier arrival brings the leaf's latest register
# nearest the mean, by the difference of the two drivers' arrivals. In top
# route 10's first try, moved to the top of its gate's tree whatever the
# distance, one leaf came 33 ps later, and moved as high as the reach
# allowed, one came 190 ps early. A move that does not gain at least gain
# ps once routed is taken back.
proc rehang_late { kind latencies late_limit reach gain } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set mean [clock_mean $latencies]
  set before [clock_unit_figures $kind $latencies]
  set moves {}
  set repeaters {}
  dict for {name latency} $before {
    if { $latency <= $mean + $late_limit } {
      continue
    }
    set leaf [$block findInst $name]
    if { ![string match BUF* [[$leaf getMaster] getName]] && ![string match ICG* [[$leaf getMaster] getName]] } {
      continue
    }
    set output [[[clock_input_pin $leaf] getNet] getFirstOutput]
    if { $output == "NULL" } {
      continue
    }
    set parent [$output getInst]
    set parent_arrival [clock_output_arrival $parent]
    lassign [$leaf getLocation] x y
    set target ""
    set best [expr { $latency - $mean }]
    foreach ancestor [clock_ancestor_nets $leaf] {
      lassign $ancestor net driver
      lassign [$driver getLocation] dx dy
      if { (abs($dx - $x) + abs($dy - $y)) > $reach * $dbu } {
        continue
      }
      set predicted [expr { $latency - ($parent_arrival - [clock_output_arrival $driver]) }]
      if { $predicted < $latency - $gain && abs($predicted - $mean) < abs($best) } {
        set best [expr { $predicted - $mean }]
        set target $net
      }
    }
    if { $target == "" } {
      # A late leaf far from every net above it gets a repeater half way
      # from its parent: in top route 10's first try a deskew output leaf
      # of lane 0 stood 110 um from its parent and took 180 ps at SS.
      lassign [$parent getLocation] px py
      if { $kind == "leaves" && (abs($px - $x) + abs($py - $y)) > 2 * $reach * $dbu } {
        lappend repeaters [list $leaf [list [expr { ($px + $x) / 2.0 / $dbu }] [expr { ($py + $y) / 2.0 / $dbu }]]]
      }
      continue
    }
    # A deskew macro's own clock buffer hangs beside its lane's input gate
    # (flow/lttpr/cts_repair.tcl) and moves with it.
    set input [clock_input_pin $leaf]
    set pins [list $input]
    if { $kind == "gates" } {
      foreach iterm [[$input getNet] getITerms] {
        if { ![$iterm isOutputSignal] && [string match *u_ram_*_clock [[$iterm getInst] getName]] } {
          lappend pins $iterm
        }
      }
    }
    lappend moves [list $name [$input getNet] $latency $pins]
    foreach pin $pins {
      $pin disconnect
      $pin connect $target
    }
  }
  if { [llength $repeaters] > 0 } {
    # insert_buffer stops with EST-0104 on the global route's parasitics
    # once the tree has been changed by hand
    estimate_parasitics -placement
    set index 0
    foreach repeater $repeaters {
      lassign $repeater leaf location
      insert_buffer -buffer_cell BUFx24_ASAP7_75t_L -load_pins [list "[$leaf getName]/A"] \
        -location $location -buffer_name clock_repeater_$index
      incr index
    }
    detailed_placement
  }
  utl::info FLW 1169 "clock balance: [llength $repeaters] repeaters on the long wires of late leaves"
  global_connect
  global_route -end_incremental
  estimate_parasitics -global_routing
  set after [clock_unit_figures $kind [clock_register_latencies]]
  global_route -start_incremental
  set kept 0
  set emptied {}
  foreach move $moves {
    lassign $move name old latency pins
    if { [dict get $after $name] > $latency - $gain } {
      foreach pin $pins {
        $pin disconnect
        $pin connect $old
      }
    } else {
      lappend emptied $old
      incr kept
    }
  }
  set removed [clock_remove_emptied $emptied]
  utl::info FLW 1164 [format "clock balance: %d of %d late %s moved up their trees, %d buffers left without loads removed" \
    $kept [llength $moves] $kind $removed]
  return $kept
}

proc balance_clock_chains { latencies early_limit step cell prefix } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set root [[$block findBTerm core_clk] getNet]
  set target [expr { [clock_mean $latencies] - $early_limit }]
  set deficits [dict create]
  dict for {name latency} $latencies {
    dict set deficits $name [expr { $target - $latency }]
  }
  # insert_buffer stops with EST-0104 on the global route's parasitics
  # once the balance has changed the tree; the deficits are already read
  estimate_parasitics -placement
  set added 0
  set chains [clock_chains $root $deficits 0.0 $step]
  foreach chain $chains {
    lassign $chain load count
    lassign [$load getAvgXY] found x y
    set location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
    for { set index 0 } { $index < $count } { incr index } {
      set pin "[[$load getInst] getName]/[[$load getMTerm] getName]"
      insert_buffer -buffer_cell $cell -load_pins [list $pin] -location $location \
        -buffer_name ${prefix}_$added
      set load [[[[$load getNet] getFirstOutput] getInst] findITerm A]
      incr added
    }
  }
  utl::info FLW 1166 "clock balance: $added delay buffers at [llength $chains] load pins"
  return $added
}

# one step of the balance: the edit, legalization, the changed nets routed
# incrementally, and the spread on their new parasitics
proc balance_clock_grt_step { command } {
  global_route -start_incremental
  set changed [{*}$command]
  detailed_placement
  global_connect
  global_route -end_incremental
  estimate_parasitics -global_routing
  set latencies [clock_register_latencies]
  utl::info FLW 1167 "clock balance, after [lindex $command 0]: [clock_spread $latencies]"
  return $latencies
}

proc balance_clock_grt { late_limit reach gain early_limit step cell prefix passes } {
  estimate_parasitics -global_routing
  set latencies [clock_register_latencies]
  utl::info FLW 1161 "clock balance, before: [clock_spread $latencies]"
  if { $late_limit > 0 } {
    set latencies [balance_clock_grt_step [list rehang_late gates $latencies $late_limit $reach $gain]]
    set latencies [balance_clock_grt_step [list rehang_late leaves $latencies $late_limit $reach $gain]]
  }
  for { set pass 0 } { $pass < $passes } { incr pass } {
    set latencies [balance_clock_grt_step \
      [list balance_clock_chains $latencies $early_limit $step $cell ${prefix}_${pass}]]
  }
  return $latencies
}
