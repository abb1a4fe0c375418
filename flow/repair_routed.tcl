# Repair on a routed database, timed at each corner on the parasitics that
# flow/extract.tcl wrote for it: slew and capacitance, then setup and
# hold. New and changed cells are placed and their nets routed again
# globally, and the caller routes them in detail. The rest of the routing
# is kept. With lock_unchanged set, the cells that the repair neither added
# nor resized nor moved are locked while the others are legalized, so
# that no neighbour moves and only the repaired nets are routed again. A
# script given as first runs before the repair, on the same terms. With
# timing set to 0 the repair mends slew and capacitance only, for a round
# whose first script takes up wires that the timing repair would then see
# as missing.
# extra arguments of the incremental global route, set by a level's round
if { ![info exists ::repair_routed_route_args] } {
  set ::repair_routed_route_args {}
}

proc repair_routed { spef slew_margin cap_margin setup_margin hold_margin { lock_unchanged 0 } { first "" } { timing 1 } } {
  set block [ord::get_db_block]
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  report_worst_slack -max
  report_worst_slack -min
  report_check_types -max_slew -max_capacitance -violators

  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }

  global_route -start_incremental
  if { $first != "" } {
    uplevel #0 $first
  }
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin -verbose
  if { $timing } {
    repair_timing -setup_margin $setup_margin -hold_margin $hold_margin -max_buffer_percent 10 -verbose
  } else {
    utl::info FLW 1143 "no timing repair in this round"
  }
  set locked {}
  if { $lock_unchanged } {
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if { [dict exists $before $name]
           && [dict get $before $name] == [list [[$inst getMaster] getName] {*}[$inst getLocation]]
           && [$inst getPlacementStatus] == "PLACED" } {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    utl::info FLW 1142 "[llength $locked] unchanged cells locked for legalization"
  }
  # With the unchanged cells locked, top route 21's rounds could not place
  # 14 to 20 new and resized cells beside the deskew macros (DPL-0036).
  # The cells within 10 um of those the placer names are then freed, and
  # every cell only if that fails too: freeing every cell moved enough
  # neighbours to route about 2,900 nets again in each round.
  utl::teeStringBegin
  set failed [catch { detailed_placement } message]
  set placer_log [utl::teeStringEnd]
  if { $failed } {
    set reach [expr { 10 * [$block getDbUnitsPerMicron] }]
    set centres {}
    foreach {whole name} [regexp -all -inline {DPL-0035\]\s+(\S+)} $placer_log] {
      set inst [$block findInst $name]
      if { $inst != "NULL" } {
        set box [$inst getBBox]
        lappend centres [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
      }
    }
    set kept {}
    foreach inst $locked {
      set box [$inst getBBox]
      set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
      set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
      set near 0
      foreach centre $centres {
        if { abs($x - [lindex $centre 0]) <= $reach && abs($y - [lindex $centre 1]) <= $reach } {
          set near 1
          break
        }
      }
      if { $near } {
        $inst setPlacementStatus PLACED
      } else {
        lappend kept $inst
      }
    }
    utl::warn FLW 1145 "legalization with the unchanged cells locked failed on [llength $centres] cells: [expr { [llength $locked] - [llength $kept] }] cells within 10 um of them are free"
    set locked $kept
    if { [llength $centres] == 0 || [catch { detailed_placement } message] } {
      foreach inst $locked {
        $inst setPlacementStatus PLACED
      }
      set locked {}
      utl::warn FLW 1144 "legalization with the unchanged cells locked failed ($message): every cell is free"
      detailed_placement
    }
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # every net of a new, resized or moved cell
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if { [dict exists $before $name] && [dict get $before $name] == $now } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && ![$net isSpecial] } {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::info FLW 1141 "[expr { [llength [$block getInsts]] - [dict size $before] }] cells added, [dict size $touched] nets routed again"
  global_route -end_incremental {*}$::repair_routed_route_args
}

# Every net that the router left a marker on is routed again from its
# guides.
proc reroute_marker_nets { report_file } {
  set block [ord::get_db_block]
  set stream [open $report_file]
  set report [read $stream]
  close $stream
  set names {}
  foreach {whole name} [regexp -all -inline {net:(\S+)} $report] {
    if { $name != "VDD" && $name != "VSS" } {
      lappend names $name
    }
  }
  set rerouted 0
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if { $net == "NULL" } {
      utl::error FLW 1022 "marker names net $name, which is not in the database"
    }
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  utl::info FLW 1023 "$rerouted nets with markers routed again"
}
