source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_BASE_ODB)
read_sdc $::env(ECO_BASE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::started [clock seconds]
set summary {}

proc step { text } {
  utl::info FLW 1401 "[expr { [clock seconds] - $::started }] s: $text"
}

proc net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# starting state
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set pins_before {}
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# The top's wires over the lanes stand as obstructions while the ECO
# routes, and flow/lane_eco/route.tcl removes them again.
set stream [open $::env(ECO_TOP_WIRES)]
set kept 0
foreach line [split [string trim [read $stream]] "\n"] {
  lassign $line layer x1 y1 x2 y2
  odb::dbObstruction_create $block [[$db getTech] findLayer $layer] $x1 $y1 $x2 $y2
  incr kept
}
close $stream
step "$kept shapes of the top's wiring kept clear"

source [file join [file dirname [info script]] .. lane grt.tcl]
global_route -start_incremental
remove_fillers
step "routing state read, fill removed"

# new cells and connections
set added {}
set released {}
set new_flops {}
set peers {}
set gone {}
set gone_outputs {}
set chain_nets {}
set endpoints {}
set stream [open $::env(ECO_PLAN)]
set plan [split [string trimright [read $stream]] "\n"]
close $stream
foreach line $plan {
  set fields [split $line "\t"]
  switch [lindex $fields 0] {
    cell {
      lassign $fields kind name master_name
      set master [$db findMaster $master_name]
      if { $master == "NULL" } {
        utl::error FLW 1402 "no master $master_name for $name"
      }
      lappend added [odb::dbInst_create $block $master $name]
    }
    flop {
      lassign $fields kind name master_name
      set master [$db findMaster $master_name]
      if { $master == "NULL" } {
        utl::error FLW 1402 "no master $master_name for $name"
      }
      set inst [odb::dbInst_create $block $master $name]
      lappend added $inst
      lappend new_flops $inst
    }
    peers {
      dict set peers [lindex $fields 1] [lrange $fields 2 end]
    }
    unflop {
      lappend gone [lindex $fields 1]
    }
    net {
      odb::dbNet_create $block [lindex $fields 1]
    }
    pin - connect {
      lassign $fields kind name pin net_name
      set inst [$block findInst $name]
      set net [$block findNet $net_name]
      if { $inst == "NULL" || $net == "NULL" || [$inst findITerm $pin] == "NULL" } {
        utl::error FLW 1403 "plan line not in the database: $line"
      }
      set iterm [$inst findITerm $pin]
      if { $kind == "connect" } {
        if { [$iterm getNet] != "NULL" } {
          lappend released [[$iterm getNet] getName]
        }
        $iterm disconnect
        lappend endpoints $inst
      }
      $iterm connect $net
    }
    port {
      lassign $fields kind name net_name
      set bterm [$block findBTerm $name]
      set net [$block findNet $net_name]
      if { $bterm == "NULL" || $net == "NULL" } {
        utl::error FLW 1404 "plan line not in the database: $line"
      }
      # A port buffer keeps its place and takes the new logic at its input.
      set driver ""
      foreach iterm [[$bterm getNet] getITerms] {
        if { [$iterm isOutputSignal] } {
          set driver [$iterm getInst]
        }
      }
      if { $driver != "" && [string match BUF* [[$driver getMaster] getName]] } {
        set input [$driver findITerm A]
        lappend released [[$input getNet] getName]
        $input disconnect
        $input connect $net
        lappend endpoints $driver
      } else {
        lappend released [[$bterm getNet] getName]
        $bterm disconnect
        $bterm connect $net
      }
    }
    default {
      utl::error FLW 1405 "unknown plan line: $line"
    }
  }
}
lappend summary "cells copied from the new netlist: [llength $added]"
lappend summary "endpoints connected to new logic: [llength $endpoints]"
step "[llength $added] cells added, [llength $endpoints] endpoints connected"

# The scan inputs fed from a net through buffers, and the inputs of the
# port buffers of scan outputs on the way.
proc scan_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [[$iterm getMTerm] getName] == "SI" } {
      lappend loads $iterm
      continue
    }
    if { ![regexp {^(BUF|HB)} [[$inst getMaster] getName]] } {
      continue
    }
    foreach output [$inst getITerms] {
      if { ![$output isOutputSignal] || [$output getNet] == "NULL" } {
        continue
      }
      if { [lsearch -glob [lmap bterm [[$output getNet] getBTerms] { $bterm getName }] scan_out*] >= 0 } {
        lappend loads $iterm
      } else {
        lappend loads {*}[scan_loads [$output getNet]]
      }
    }
  }
  return $loads
}

# Registers that the change removes leave their chains closed behind them.
foreach name $gone {
  set inst [$block findInst $name]
  set chain_net [[$inst findITerm SI] getNet]
  set out [[$inst findITerm QN] getNet]
  lappend chain_nets [$chain_net getName]
  foreach load [scan_loads $out] {
    lappend released [[$load getNet] getName]
    $load disconnect
    $load connect $chain_net
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" && ![[$iterm getNet] isSpecial] } {
      lappend released [[$iterm getNet] getName]
    }
  }
  dict set gone_outputs $name [$out getName]
  odb::dbInst_destroy $inst
}
lappend summary "registers removed: [llength $gone]"

# Cells that no sweep may take: registers, macros, dont_touch cells (the
# spares and their ties), and the cells of the clock trees, the scan
# enable tree and the scan inputs.
set protected {}
set trace {}
foreach bterm [$block getBTerms] {
  if { [$bterm getIoType] == "INPUT" && [$bterm getNet] != "NULL"
       && ([[$bterm getNet] getSigType] == "CLOCK" || [string match scan_* [$bterm getName]]) } {
    lappend trace [$bterm getNet]
  }
}
foreach net [$block getNets] {
  if { [$net getSigType] == "CLOCK" } {
    lappend trace $net
  }
}
set seen {}
while { $trace != {} } {
  set trace [lassign $trace net]
  if { [dict exists $seen [$net getName]] } {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { ![$iterm isInputSignal] || [dict exists $protected [$inst getName]] } {
      continue
    }
    dict set protected [$inst getName] 1
    if { [[$inst getMaster] isBlock] || [[$inst getMaster] isSequential] } {
      continue
    }
    foreach output [$inst getITerms] {
      if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
        lappend trace [$output getNet]
      }
    }
  }
}

proc sweepable { inst } {
  if { [dict exists $::protected [$inst getName]] || [$inst isDoNotTouch] } {
    return 0
  }
  set master [$inst getMaster]
  if { [$master isBlock] || [$master isSequential] || [$inst findITerm CLK] != "NULL" } {
    return 0
  }
  set outputs 0
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] } {
      continue
    }
    incr outputs
    set net [$iterm getNet]
    if { $net != "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0) } {
      return 0
    }
  }
  return [expr { $outputs > 0 }]
}

# Gates left without loads by the new connections, back from the nets
# that lost a load. Gates that were already dead in the start database
# stay, so that nothing away from the change moves.
set removed {}
while { $released != {} } {
  set released [lassign $released name]
  set net [$block findNet $name]
  if { $net == "NULL" || [$net isSpecial] } {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    }
  }
  if { $driver == "" || ![sweepable $driver] } {
    continue
  }
  set nets {}
  foreach iterm [$driver getITerms] {
    if { [$iterm getNet] != "NULL" && ![[$iterm getNet] isSpecial] } {
      lappend nets [$iterm getNet]
      if { [$iterm isInputSignal] } {
        lappend released [[$iterm getNet] getName]
      }
    }
  }
  lappend removed [$driver getName]
  odb::dbInst_destroy $driver
  foreach net $nets {
    if { [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
      odb::dbNet_destroy $net
    }
  }
}
foreach name $gone {
  set net [$block findNet [dict get $gone_outputs $name]]
  if { $net != "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 0 } {
    utl::error FLW 1410 "removed register $name is still read on [$net getName]"
  }
  if { $net != "NULL" } {
    odb::dbNet_destroy $net
  }
}
lappend summary "dead cells removed: [llength $removed]"
foreach name $removed {
  lappend summary "  removed $name [lindex [dict get $before $name] 0]"
}
step "[llength $removed] dead cells removed"

# Ideal places: each new cell moves to the mean of the centres of its
# nets' other pins, over a few rounds, since new cells pull on each other.
proc position_of { inst } {
  if { [dict exists $::ideal [$inst getName]] } {
    return [dict get $::ideal [$inst getName]]
  }
  if { [$inst getPlacementStatus] == "NONE" } {
    return {}
  }
  return [center $inst]
}

proc place_ideal { cells rounds } {
  for { set round 0 } { $round < $rounds } { incr round } {
    foreach inst $cells {
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net == "NULL" || [$net isSpecial] } {
          continue
        }
        set net_x 0.0
        set net_y 0.0
        set net_count 0
        set positions {}
        foreach other [$net getITerms] {
          if { [$other getInst] != $inst } {
            lappend positions [position_of [$other getInst]]
          }
        }
        foreach bterm [$net getBTerms] {
          set box [$bterm getBBox]
          lappend positions [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
        }
        foreach position $positions {
          if { $position != {} } {
            set net_x [expr { $net_x + [lindex $position 0] }]
            set net_y [expr { $net_y + [lindex $position 1] }]
            incr net_count
          }
        }
        if { $net_count > 0 } {
          set sum_x [expr { $sum_x + $net_x / $net_count }]
          set sum_y [expr { $sum_y + $net_y / $net_count }]
          incr count
        }
      }
      if { $count > 0 } {
        dict set ::ideal [$inst getName] [list [expr { int($sum_x / $count) }] [expr { int($sum_y / $count) }]]
      }
    }
  }
}

set ideal {}
place_ideal $added 20

# A spare of the same master near the ideal place takes the new cell's
# connections, and the new cell is dropped.
set spare_distance [expr { $::env(ECO_SPARE_DISTANCE) * $dbu }]
set spares {}
foreach inst [$block getInsts] {
  if { [$inst isDoNotTouch] && [string match spare_* [$inst getName]] && ![string match TIE* [[$inst getMaster] getName]] } {
    lappend spares $inst
  }
}
set used {}
set kept {}
foreach inst $added {
  set best ""
  if { [dict exists $ideal [$inst getName]] } {
    lassign [dict get $ideal [$inst getName]] x y
    set best_distance $spare_distance
    foreach spare $spares {
      if { [$spare getMaster] != [$inst getMaster] || [dict exists $used [$spare getName]] } {
        continue
      }
      lassign [center $spare] spare_x spare_y
      set distance [expr { abs($spare_x - $x) + abs($spare_y - $y) }]
      if { $distance <= $best_distance } {
        set best $spare
        set best_distance $distance
      }
    }
  }
  if { $best == "" } {
    lappend kept $inst
    continue
  }
  $best setDoNotTouch 0
  foreach iterm [$best getITerms] {
    if { [$iterm isInputSignal] || [$iterm isOutputSignal] } {
      $iterm disconnect
      set net [[$inst findITerm [[$iterm getMTerm] getName]] getNet]
      if { $net != "NULL" } {
        $iterm connect $net
      }
    }
  }
  dict set used [$best getName] [$inst getName]
  lappend summary "  spare [$best getName] ([[$best getMaster] getName]) for [$inst getName]"
  odb::dbInst_destroy $inst
}
set added $kept
set ideal {}
place_ideal $added 20
lappend summary "spares used: [dict size $used]"
step "[dict size $used] spares used"

foreach inst $added {
  if { ![dict exists $ideal [$inst getName]] } {
    utl::error FLW 1406 "[$inst getName] has no placed neighbour"
  }
  lassign [dict get $ideal [$inst getName]] x y
  $inst setLocation [expr { $x - [[$inst getMaster] getWidth] / 2 }] [expr { $y - [[$inst getMaster] getHeight] / 2 }]
  $inst setPlacementStatus PLACED
}

# An added register takes the clock and scan enable nets of the nearest
# register of its clock, and enters the chain just ahead of it.
foreach inst $new_flops {
  lassign [dict get $ideal [$inst getName]] x y
  set peer ""
  foreach name [dict get $peers [$inst getName]] {
    set other [$block findInst $name]
    if { $other == "NULL" } {
      utl::error FLW 1415 "chain neighbour $name of [$inst getName] is not in the database"
    }
    lassign [center $other] other_x other_y
    set distance [expr { abs($other_x - $x) + abs($other_y - $y) }]
    if { $peer == "" || $distance < $best_distance } {
      set peer $other
      set best_distance $distance
    }
  }
  [$inst findITerm CLK] connect [[$peer findITerm CLK] getNet]
  [$inst findITerm SE] connect [[$peer findITerm SE] getNet]
  set chain_net [[$peer findITerm SI] getNet]
  [$peer findITerm SI] disconnect
  [$inst findITerm SI] connect $chain_net
  set out [[$inst findITerm QN] getNet]
  if { $out == "NULL" } {
    set out [odb::dbNet_create $block "[$inst getName]_QN"]
    [$inst findITerm QN] connect $out
  }
  [$peer findITerm SI] connect $out
  lappend chain_nets [$chain_net getName] [$out getName]
  lappend summary "  added register [$inst getName] ahead of [$peer getName] in its chain"
}
lappend summary "registers added: [llength $new_flops]"

# Legalization moves only new and resized cells: every other placed cell
# is locked around it and set back to PLACED afterwards.
proc legalize { } {
  set locked {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if { [dict exists $::before $name] && [lindex [dict get $::before $name] 0] == [[$inst getMaster] getName]
         && [$inst getPlacementStatus] == "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}
# New cells keep two sites free on each side. Packed tightly in the
# crowded corner under the top edge's pins, they left the router with
# shorts after eight passes. The padding is set on the database objects,
# since get_cells misses names with escaped brackets.
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
foreach inst $added {
  dpl::set_padding_inst $inst $::env(ECO_CELL_PADDING) $::env(ECO_CELL_PADDING)
}
legalize
global_connect
step "new cells placed"

# Timing of the changed region: the signed-off parasitics where a net is
# unchanged, placement estimates for new nets.
estimate_parasitics -placement
# the signed-off parasitics still name the nets of the removed gates
suppress_message STA 1648
suppress_message STA 1650
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_BASE_SPEF)
}
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# Repair may size and buffer only inside the region, so every other cell
# and net is dont_touch for the time of the repair.
set region {}
foreach inst [concat $added $endpoints] {
  dict set region [$inst getName] 1
}
dict for {spare cell} $used {
  dict set region $spare 1
}
set region_nets {}
foreach inst [$block getInsts] {
  if { ![dict exists $region [$inst getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] && [$net getSigType] != "CLOCK"
         && [[$iterm getMTerm] getName] ni {CLK SI SE} } {
      dict set region_nets [$net getName] 1
    }
  }
}
# The chain hops that the change closed or opened may take hold buffers,
# so their nets and cells join the region.
foreach name $chain_nets {
  set net [$block findNet $name]
  if { $net == "NULL" } {
    continue
  }
  dict set region_nets $name 1
  foreach iterm [$net getITerms] {
    dict set region [[$iterm getInst] getName] 1
  }
}
# With the extra output hold, the cells and nets between a changed
# register and its port join the region, since the repair puts its hold
# buffers there: with them held, it stopped on a buffer before no load
# (RSZ-3009 at u_eb/adjust_count[9]).
if { [env_var_exists_and_non_empty ECO_OUTPUT_HOLD_SDC] } {
  foreach bterm [$block getBTerms] {
    if { ![string match $::env(ECO_OUTPUT_HOLD_PORTS) [$bterm getName]] } {
      continue
    }
    set net [$bterm getNet]
    while { $net != "NULL" } {
      dict set region_nets [$net getName] 1
      set driver [$net getFirstOutput]
      if { $driver == "NULL" || [dict exists $region [[$driver getInst] getName]] } {
        break
      }
      set inst [$driver getInst]
      dict set region [$inst getName] 1
      set net "NULL"
      foreach iterm [$inst getITerms] {
        if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" && ![[$iterm getNet] isSpecial] } {
          set net [$iterm getNet]
        }
      }
    }
  }
}
set held {}
foreach inst [$block getInsts] {
  if { ![dict exists $region [$inst getName]] && ![$inst isDoNotTouch] } {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
foreach net [$block getNets] {
  if { ![dict exists $region_nets [$net getName]] && ![$net isDoNotTouch] && ![$net isSpecial] } {
    $net setDoNotTouch 1
    lappend held $net
  }
}
utl::info FLW 1407 "repair region: [dict size $region] cells, [dict size $region_nets] nets"
# extra hold on the changed status outputs, for this repair only
# (flow/lane_eco/output_hold.sdc gives the reason)
if { [env_var_exists_and_non_empty ECO_OUTPUT_HOLD_SDC] } {
  read_sdc $::env(ECO_OUTPUT_HOLD_SDC)
  report_worst_slack -min
}
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose
repair_timing -setup -hold -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
foreach object $held {
  $object setDoNotTouch 0
}
legalize
global_connect
report_worst_slack -max
report_worst_slack -min
step "region repaired"

# every net whose pins changed, or whose cells were moved or resized
set touched {}
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set name [$net getName]
  if { ![dict exists $pins_before $name] || [dict get $pins_before $name] != [net_pins $net] } {
    dict set touched $name $net
  }
}
set added_count 0
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if { [dict exists $before $name] && [dict get $before $name] == $now } {
    continue
  }
  if { ![dict exists $before $name] } {
    incr added_count
  } elseif { [lindex [dict get $before $name] 0] != [lindex $now 0] } {
    lappend resized "$name [lindex [dict get $before $name] 0] [lindex $now 0]"
  } else {
    utl::error FLW 1408 "$name moved, although it was locked"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      dict set touched [$net getName] $net
    }
  }
}
lappend summary "cells added in all: $added_count"
lappend summary "cells resized: [llength $resized]"
foreach line $resized {
  lappend summary "  resized $line"
}
lappend summary "nets routed again: [dict size $touched]"
foreach name [lsort [dict keys $touched]] {
  lappend summary "  net $name"
}

# The router's incremental update crashed on nets whose wires had been
# destroyed before it, so their wires go only once it has run.
global_route -end_incremental
dict for {name net} $touched {
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
step "[dict size $touched] nets routed globally"

set stream [open $::env(REPORTS_DIR)/eco_apply.txt w]
puts $stream [join $summary "\n"]
close $stream
orfs_write_db $::env(RESULTS_DIR)/5_1_eco.odb
step "written"
