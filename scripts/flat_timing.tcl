set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set reports $::env(FLAT_REPORTS)
set session ${corner}_$mode
set spef $::env(FLAT_SPEF)

# every input must be there; a session with one missing fails
set missing {}
set top_sdc $::env(FLAT_TOP_TIMING)/$mode/$corner/effective.sdc
foreach file [concat $::env(FLAT_LIBS) $::env(FLAT_NETLISTS) $spef $::env(FLAT_SDC) $::env(FLAT_BUDGETS) $top_sdc] {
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

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

proc captured {command} {
  sta::redirect_string_begin
  set failed [catch { uplevel 1 $command } result]
  set text [sta::redirect_string_end]
  if { $failed } {
    fail "$command: $result"
  }
  return $text
}

# a warning while linking or reading parasitics fails the session
proc quiet {command} {
  set messages [captured $command]
  if { [regexp -line {^.*(Warning|Error).*$} $messages line] } {
    fail "[lindex $command 0]: $line"
  }
}

# the lane's own netlist stands in for its timing view
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
quiet {link_design lttpr}

set lanes [lsort [lmap cell [get_cells -quiet -filter "ref_name == lane" *] { get_full_name $cell }]]
if { $lanes != [lsort $::env(FLAT_LANES)] } {
  fail "lane instances $lanes, but the parasitics were stitched for $::env(FLAT_LANES)"
}

# The top's port budgets count from the register nearest the mean clock
# arrival of the top's own registers, which the top's sign-off picks with
# the lanes as blocks. Over the flat netlist the mean takes in the lanes'
# registers too: flat timing 8 took a lane register whose late clock
# arrival at SS is 500.1 ps, where the sign-off's register takes 475.5 ps
# (flat timing 9), and timed every top input 24.7 ps later. So the sign-off's own reference at this corner and mode,
# read from the constraints it timed, is named to the top's constraints
# (their proc top_outside), and each clock must have exactly one.
set stream [open $top_sdc]
set references {}
foreach line [split [read $stream] "\n"] {
  if { [string first "-reference_pin" $line] < 0 } {
    continue
  }
  if { ![regexp {\-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin] } {
    fail "can't parse '$line' in $top_sdc"
  }
  dict set references $clock $pin 1
}
close $stream
if { [dict size $references] == 0 } {
  fail "no reference pin in $top_sdc"
}
dict for {clock pins} $references {
  if { [dict size $pins] != 1 } {
    fail "$clock has [dict size $pins] reference pins in $top_sdc: [dict keys $pins]"
  }
  set pin [lindex [dict keys $pins] 0]
  if { [get_pins -quiet $pin] == "" } {
    fail "the sign-off's reference pin $pin of $clock is not in the flat netlist"
  }
  set ::top_port_reference($clock) $pin
  puts "note: the top's ports on $clock count from $pin, as in its sign-off"
}

# The stitched SPEF is read again after the constraints, because the
# port loads that they set are timed wrongly until then.
quiet [list read_spef $spef]
set ::clock_tree_built 1
foreach sdc $::env(FLAT_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
foreach clock [array names ::top_port_reference] {
  if { ![info exists ::top_port_reference_used($clock)] } {
    fail "the constraints never asked for the reference of $clock"
  }
}
quiet [list read_spef $spef]

# parasitic annotation
# A driver that reaches no load (no cell input and no output port), such as
# a dummy clock load, a spare cell, an unused tie cell or an unused input,
# needs no parasitics and is left out of the unannotated count.
set annotation_file $reports/${session}_annotation.rpt
set annotation [captured {report_parasitic_annotation -report_unannotated}]
set stream [open $annotation_file w]
puts -nonewline $stream $annotation
close $stream

set section ""
set counts {}
set unannotated {}
set partial {}
foreach line [split $annotation "\n"] {
  if { [regexp {^Found (\d+) unannotated drivers\.$} $line -> count] } {
    set section unannotated
    dict set counts unannotated $count
  } elseif { [regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count] } {
    set section partial
    dict set counts partial $count
  } elseif { [regexp {^ (\S+)$} $line -> name] && $section != "" } {
    lappend $section $name
  } elseif { ![regexp {^(  \S+)?$} $line] || ($line != "" && $section != "partial") } {
    fail "can't parse '$line' in $annotation_file"
  }
}
if { [dict size $counts] != 2 || [dict get $counts unannotated] != [llength $unannotated]
     || [dict get $counts partial] != [llength $partial] } {
  fail "annotation counts in $annotation_file do not match the listed drivers"
}

set left_out {}
set needed {}
foreach name $unannotated {
  set pin [get_pins -quiet $name]
  if { $pin == "" } {
    set port [get_ports -quiet $name]
    if { $port == "" } {
      fail "unannotated driver $name is neither a pin nor a port"
    }
    set pin [sta::get_port_pin $port]
    set kind port
  } else {
    set kind [get_property [get_cells -of_objects $pin] ref_name]
  }
  set loads 0
  set connected [$pin connected_pin_iterator]
  while { [$connected has_next] } {
    if { [[$connected next] is_load] } {
      incr loads
    }
  }
  $connected finish
  if { $loads == 0 } {
    dict incr left_out $kind
  } else {
    lappend needed $name
  }
}

set excluded [tcl::mathop::+ 0 {*}[dict values $left_out]]
puts "note: rule: an unannotated driver that reaches no load pin needs no parasitics; $excluded left out:\
  [join [lmap {kind count} [lsort -stride 2 -index 0 $left_out] { string cat "$count $kind" }] {, }]"
set line [format "%s %s annotation: %d unannotated drivers with loads, %d partly annotated (of %d and %d reported)" \
  $corner $mode [llength $needed] [llength $partial] [llength $unannotated] [llength $partial]]
set failures 0
if { [llength $needed] > 0 || [llength $partial] > 0 } {
  puts "FAIL: $line"
  foreach name [lrange [concat $needed $partial] 0 9] {
    puts "note: not fully annotated: $name"
  }
  incr failures
} else {
  puts "ok: $line"
}

# setup and hold
foreach kind {setup hold} {
  set delay [expr { $kind == "setup" ? "max" : "min" }]
  set slack [worst_slack -$delay]
  set total [total_negative_slack -$delay]
  if { abs($slack) > 1e9 } {
    fail "$corner $mode $kind: no timed path"
  }
  report_checks -path_delay $delay -group_path_count 20 -format full_clock_expanded \
    > $reports/${session}_$kind.rpt
  set line [format "%s %s %s: worst slack %+.1f ps, total negative %.1f ps" $corner $mode $kind $slack $total]
  if { $slack < 0.0 } {
    puts "FAIL: $line"
    incr failures
  } else {
    puts "ok: $line"
  }
}

# lane port budgets
# Each lane's windows count from the mean clock arrival at its registers,
# late for setup and early for hold. They are held against the top's side
# of the boundary: its arrival at a lane input, taken at the lane cells
# that the port feeds, and its required time at a lane output, taken at
# the lane cell that drives the port, with the top's own uncertainty.
set ns [sta::time_sta_ui 1e-9]
set budgets {}
set stream [open $::env(FLAT_BUDGETS)]
foreach line [split [read $stream] "\n"] {
  if { $line == "" } {
    continue
  }
  if { [catch { llength $line } size] || $size != 5 } {
    fail "can't parse '$line' in $::env(FLAT_BUDGETS)"
  }
  lassign $line number modes patterns input output
  if { [llength $modes] == 0 || $mode in $modes } {
    lappend budgets $line
  }
}
close $stream
if { [llength $budgets] == 0 } {
  fail "no port budget for mode $mode in $::env(FLAT_BUDGETS)"
}
foreach budget $budgets {
  lassign $budget number modes patterns input output
  puts "budget: group $number: $patterns, input_ns [join $input ..], output_ns [join $output ..]"
}
puts "budget: slack is the flat slack through a lane's ports; margin is the top's, against the window"

proc timed {value} {
  expr { [string is double -strict $value] && abs($value) < 1e9 }
}

proc extreme {side values} {
  set kept [lmap value $values { if { ![timed $value] } continue; set value }]
  if { [llength $kept] == 0 } {
    return ""
  }
  tcl::mathfunc::$side {*}$kept
}

set registers [all_registers -clock_pins]
set rows {}
set unbudgeted {}
foreach lane $lanes {
  set late {}
  set early {}
  set lane_clocks {}
  foreach pin $registers {
    if { ![string match $lane/* [get_full_name $pin]]
         || [string match fakeregfile* [get_property [get_cells -of_objects $pin] ref_name]] } {
      continue
    }
    set rise_late [get_property $pin arrival_max_rise]
    set rise_early [get_property $pin arrival_min_rise]
    if { [timed $rise_late] && [timed $rise_early] } {
      lappend late $rise_late
      lappend early $rise_early
      foreach clock [get_property $pin clocks] {
        dict set lane_clocks [get_full_name $clock] $clock
      }
    }
  }
  if { [llength $late] == 0 || [dict size $lane_clocks] != 1 } {
    fail "$lane: [llength $late] clocked registers on clocks [dict keys $lane_clocks]"
  }
  set mean_late [expr { [tcl::mathop::+ {*}$late] / [llength $late] }]
  set mean_early [expr { [tcl::mathop::+ {*}$early] / [llength $early] }]
  set period [get_property [lindex [dict values $lane_clocks] 0] period]
  puts [format "budget: %s: %d registers on %s, mean clock arrival %.1f ps late, %.1f ps early" \
    $lane [llength $late] [dict keys $lane_clocks] $mean_late $mean_early]

  foreach pin [get_pins $lane/*] {
    set port [get_property $pin lib_pin_name]
    set direction [get_property $pin direction]
    set net [get_nets -quiet $lane/$port]
    if { $net == "" } {
      continue
    }
    set inside [lmap cell_pin [get_pins -quiet -of_objects $net] {
      if { [get_property $cell_pin direction] != $direction } continue
      set cell_pin
    }]
    if { [llength $inside] == 0 } {
      continue
    }
    if { [llength [lmap cell_pin $inside { if { ![sta::is_clock $cell_pin] } continue; set cell_pin }]] > 0 } {
      continue
    }

    set group ""
    foreach budget $budgets {
      lassign $budget number modes patterns input output
      set window [expr { $direction == "input" ? $input : $output }]
      if { [llength $window] == 2 && [lsearch -exact [lmap pattern $patterns { string match $pattern $port }] 1] >= 0 } {
        set group $number
        lassign $window low high
        break
      }
    }
    if { $group == "" } {
      dict incr unbudgeted $lane/$direction
      continue
    }

    set setup_slack [extreme min [lmap cell_pin $inside { get_property $cell_pin slack_max }]]
    set hold_slack [extreme min [lmap cell_pin $inside { get_property $cell_pin slack_min }]]
    set setup_margin ""
    set hold_margin ""
    if { $direction == "input" } {
      set latest [extreme max [concat {*}[lmap cell_pin $inside {
        list [get_property $cell_pin arrival_max_rise] [get_property $cell_pin arrival_max_fall] }]]]
      set earliest [extreme min [concat {*}[lmap cell_pin $inside {
        list [get_property $cell_pin arrival_min_rise] [get_property $cell_pin arrival_min_fall] }]]]
      if { $latest != "" } {
        set setup_margin [expr { $mean_late + $high * $ns - $latest }]
      }
      if { $earliest != "" } {
        set hold_margin [expr { $earliest - ($mean_early + $low * $ns) }]
      }
    } else {
      set required_setup {}
      set required_hold {}
      foreach cell_pin $inside {
        foreach edge {rise fall} {
          set arrival [get_property $cell_pin arrival_max_$edge]
          set slack [get_property $cell_pin slack_max_$edge]
          if { [timed $arrival] && [timed $slack] } {
            lappend required_setup [expr { $arrival + $slack }]
          }
          set arrival [get_property $cell_pin arrival_min_$edge]
          set slack [get_property $cell_pin slack_min_$edge]
          if { [timed $arrival] && [timed $slack] } {
            lappend required_hold [expr { $arrival - $slack }]
          }
        }
      }
      if { [llength $required_setup] > 0 } {
        set setup_margin [expr { [extreme min $required_setup] - ($mean_late + $period - $high * $ns) }]
      }
      if { [llength $required_hold] > 0 } {
        set hold_margin [expr { ($mean_early - $low * $ns) - [extreme max $required_hold] }]
      }
    }

    set key [list $lane $group $direction]
    dict lappend rows $key [list $port $setup_slack $hold_slack $setup_margin $hold_margin]
  }
  if { [llength [lsearch -all -index 0 [dict keys $rows] $lane]] == 0 } {
    fail "$lane: no port matches a budget in mode $mode"
  }
}

proc worst {entries index} {
  set found {}
  foreach entry $entries {
    set value [lindex $entry $index]
    if { $value != "" && ($found == "" || $value < [lindex $found 1]) } {
      set found [list [lindex $entry 0] $value]
    }
  }
  return $found
}

proc shown {found} {
  if { $found == "" } {
    return "--"
  }
  format %+.1f [lindex $found 1]
}

puts [format "budget: %-8s %5s %-6s %5s %12s %12s %14s %14s" lane group side ports "setup slack" "hold slack" "setup margin" "hold margin"]
set budget_failures {}
foreach key [lsort -dictionary [dict keys $rows]] {
  lassign $key lane group direction
  set entries [dict get $rows $key]
  set setup_slack [worst $entries 1]
  set hold_slack [worst $entries 2]
  set setup_margin [worst $entries 3]
  set hold_margin [worst $entries 4]
  puts [format "budget: %-8s %5s %-6s %5d %12s %12s %14s %14s" $lane $group $direction [llength $entries] \
    [shown $setup_slack] [shown $hold_slack] [shown $setup_margin] [shown $hold_margin]]
  foreach side {setup hold} found [list $setup_margin $hold_margin] {
    if { $found != "" && [lindex $found 1] < 0.0 } {
      lappend budget_failures [format "%s %s %s group %s %s %s budget: the top misses it by %.1f ps at %s/%s" \
        $corner $mode $lane $group $direction $side [expr { -[lindex $found 1] }] $lane [lindex $found 0]]
    }
  }
}
dict for {key count} $unbudgeted {
  puts "note: $key: $count ports match no budget in mode $mode"
}
foreach line $budget_failures {
  puts "FAIL: $line"
  incr failures
}
if { [llength $budget_failures] == 0 } {
  puts "ok: $corner $mode lane port budgets hold at all [llength $lanes] lanes"
}

# unconstrained endpoints would pass silently, so they are listed
set check_file $reports/${session}_check_setup.rpt
check_setup -verbose -unconstrained_endpoints -generated_clocks -loops > $check_file
set stream [open $check_file]
foreach line [split [read $stream] "\n"] {
  if { [string match Warning* $line] } {
    puts "note: $line"
  }
}
close $stream

exit [expr { $failures > 0 }]
