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
